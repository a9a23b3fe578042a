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

  // stride of the current operation
  logic [ELEMENT_ADDRESS_BITS-1:0] stride;
  logic                            stride_clk;

  vlsu_clock_gate u_stride_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stride_clk)
  );

  always_ff @(posedge stride_clk) begin
    stride <= load_stride;
  end

  // first group: the base plus the multiples 0 to 7 of the stride
  logic [LANES-1:0][ELEMENT_ADDRESS_BITS-1:0] first;

  assign first[0] = load_base;
  assign first[1] = load_base + load_stride;
  assign first[2] = load_base + (load_stride << 1);
  assign first[3] = load_base + (load_stride << 1) + load_stride;
  assign first[4] = load_base + (load_stride << 2);
  assign first[5] = load_base + (load_stride << 2) + load_stride;
  assign first[6] = load_base + (load_stride << 2) + (load_stride << 1);
  assign first[7] = load_base + (load_stride << 3) - load_stride;

  // element addresses of the current group, held in flops so that the sums
  // stay off the issue cycle, and advanced by eight strides per group
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load) begin
        element_address[lane] <= first[lane];
      end else if (advance) begin
        element_address[lane] <= element_address[lane] + (stride << 3);
      end
    end
  end

endmodule
