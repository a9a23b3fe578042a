module vlsu_range_unit
  import vlsu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            head_take,
  input  logic                            head_store,
  input  logic [ID_BITS-1:0]              head_id,
  input  logic [ELEMENT_ADDRESS_BITS-1:0] head_base,
  input  logic [ELEMENT_ADDRESS_BITS-1:0] head_stride,
  input  logic [LAST_INDEX_BITS-1:0]      head_last_index,
  input  logic [ELEMENT_ADDRESS_BITS+LAST_INDEX_BITS+1:0] head_far,
  output logic                            range_ready,

  input  logic                            hazard_clear,
  input  logic                            issue_ready,
  output logic                            range_take,
  output logic                            range_store,
  output logic [ID_BITS-1:0]              range_id,
  output logic [ELEMENT_ADDRESS_BITS-1:0] range_base,
  output logic [ELEMENT_ADDRESS_BITS-1:0] range_stride,
  output logic [LAST_INDEX_BITS-1:0]      range_last_index,
  output logic [ELEMENT_ADDRESS_BITS-1:0] range_low,
  output logic [ELEMENT_ADDRESS_BITS-1:0] range_high,
  output logic                            range_whole
);

  // exact bound: the far end is the word of the last element
  logic                            descending;
  logic [ELEMENT_ADDRESS_BITS-1:0] low;
  logic [ELEMENT_ADDRESS_BITS-1:0] high;
  logic                            whole;

  // word addresses keep bits 2:0 of the byte range implicit, so the range
  // leaves the address space exactly when a bit above the word address of
  // the far end is set, for either sign of the stride
  assign descending = head_stride[ELEMENT_ADDRESS_BITS-1];
  assign low = descending ? head_far[ELEMENT_ADDRESS_BITS-1:0] : head_base;
  assign high = descending ? head_base : head_far[ELEMENT_ADDRESS_BITS-1:0];
  assign whole = |head_far[$high(head_far):ELEMENT_ADDRESS_BITS];

  // range register
  logic range_valid;
  logic range_clk;

  assign range_take = range_valid && hazard_clear && issue_ready;
  assign range_ready = !range_valid || range_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else if (head_take) begin
      range_valid <= 1'b1;
    end else if (range_take) begin
      range_valid <= 1'b0;
    end
  end

  vlsu_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_store <= head_store;
    range_id <= head_id;
    range_base <= head_base;
    range_stride <= head_stride;
    range_last_index <= head_last_index;
    range_low <= low;
    range_high <= high;
    range_whole <= whole;
  end

endmodule
