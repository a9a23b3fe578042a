module vlsu_address_generator
  import vlsu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,

  input  logic                                       load,
  input  logic [ELEMENT_ADDRESS_BITS-1:0]            load_base,
  input  logic [ELEMENT_ADDRESS_BITS-1:0]            load_stride,
  input  logic                                       advance,

  output logic [LANES-1:0][ELEMENT_ADDRESS_BITS-1:0] element_address
);

  // stride multiples, computed once per operation
  logic [ELEMENT_ADDRESS_BITS-1:0] triple;
  logic [ELEMENT_ADDRESS_BITS-1:0] quintuple;
  logic [ELEMENT_ADDRESS_BITS-1:0] septuple;
  logic [ELEMENT_ADDRESS_BITS-1:0] stride;
  logic [ELEMENT_ADDRESS_BITS-1:0] stride_triple;
  logic [ELEMENT_ADDRESS_BITS-1:0] stride_quintuple;
  logic [ELEMENT_ADDRESS_BITS-1:0] stride_septuple;
  logic                            multiple_clk;

  assign triple = load_stride + (load_stride << 1);
  assign quintuple = load_stride + (load_stride << 2);
  assign septuple = (load_stride << 3) - load_stride;

  vlsu_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    stride <= load_stride;
    stride_triple <= triple;
    stride_quintuple <= quintuple;
    stride_septuple <= septuple;
  end

  // running group base
  logic [ELEMENT_ADDRESS_BITS-1:0] group_base;

  always_ff @(posedge clk) begin
    if (load) begin
      group_base <= load_base;
    end else if (advance) begin
      group_base <= group_base + (stride << 3);
    end
  end

  // element addresses of the current group
  assign element_address[0] = group_base;
  assign element_address[1] = group_base + stride;
  assign element_address[2] = group_base + (stride << 1);
  assign element_address[3] = group_base + stride_triple;
  assign element_address[4] = group_base + (stride << 2);
  assign element_address[5] = group_base + stride_quintuple;
  assign element_address[6] = group_base + (stride_triple << 1);
  assign element_address[7] = group_base + stride_septuple;

endmodule
