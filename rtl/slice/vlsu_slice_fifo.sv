module vlsu_slice_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8,
  parameter int AGE_BITS = 1,
  parameter bit AGED = 1'b0
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           capture,
  input  logic                           push,
  input  logic [WIDTH-1:0]               push_data,
  input  logic                           pop,
  output logic                           head_valid,
  output logic [WIDTH-1:0]               head_data,
  output logic [$clog2(DEPTH+1)-1:0]     count,
  output logic [AGE_BITS-1:0]            head_age
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  function automatic logic [POINTER_BITS-1:0] next_of(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= push ? next_of(write_pointer) : write_pointer;
      read_pointer <= pop ? next_of(read_pointer) : read_pointer;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // entries: the one at the write pointer may capture without a push, because it is free
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load;
    logic [WIDTH-1:0] value;

    assign load = capture && write_pointer == POINTER_BITS'(index);

    if (WIDTH >= 16) begin : g_gated
      logic entry_clk;

      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          value <= push_data;
        end
      end
    end

    assign entries[index] = value;
  end

  // cycles since each entry was written, saturating
  if (AGED) begin : g_aged
    logic [DEPTH-1:0][AGE_BITS-1:0] age;

    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (capture && write_pointer == POINTER_BITS'(index)) begin
          age[index] <= '0;
        end else if (age[index] != '1) begin
          age[index] <= age[index] + 1'b1;
        end
      end
    end

    always_comb begin
      head_age = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head_age = head_age | (age[index] & {AGE_BITS{read_pointer == POINTER_BITS'(index)}});
      end
    end
  end else begin : g_unaged
    assign head_age = '0;
  end

  assign head_valid = count != '0;

  // below a power of two the pointer has values without an entry, so the head is picked by compare
  if (DEPTH == 2 ** POINTER_BITS) begin : g_indexed
    assign head_data = entries[read_pointer];
  end else begin : g_compared
    always_comb begin
      head_data = '0;
      for (int index = 0; index < DEPTH; index++) begin
        head_data = head_data | (entries[index] & {WIDTH{read_pointer == POINTER_BITS'(index)}});
      end
    end
  end

  // checks start once the reset has been low for four cycles, since a random
  // start state breaks them before; synthesis drops these flags
  bit [2:0] reset_cycles;
  bit reset_seen;

  initial begin
    reset_cycles = '0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(push && !pop && count == COUNT_BITS'(DEPTH))));
  capture_into_full : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(capture && !pop && count == COUNT_BITS'(DEPTH))));
  capture_covers_push : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(push && !capture)));
  underflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(pop && count == '0)));

endmodule
