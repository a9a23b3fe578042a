module vlsu_due_buffer
  import vlsu_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        own_slot,

  // word read in this cycle, with the cycles left to its due cycle
  input  logic                    incoming_valid,
  input  logic [DUE_BITS-1:0]     incoming_due,
  input  logic [INDEX_BITS-1:0]   incoming_destination,
  input  logic [WIDTH-1:0]        incoming_data,

  // destination that the second word must avoid, when another buffer offers the first
  input  logic                    exclude_valid,
  input  logic [INDEX_BITS-1:0]   exclude,

  // two due words with different destinations
  output logic                    first_valid,
  output logic [INDEX_BITS-1:0]   first_destination,
  output logic [WIDTH-1:0]        first_data,
  input  logic                    first_taken,
  output logic                    second_valid,
  output logic [INDEX_BITS-1:0]   second_destination,
  output logic [WIDTH-1:0]        second_data,
  input  logic                    second_taken,

  // a due word for another slice stays behind this cycle
  output logic                    due_left,
  output logic [$clog2(DEPTH+2)-1:0] count
);

  localparam int CANDIDATES = DEPTH + 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 2);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][DUE_BITS-1:0] due;
  logic [DEPTH-1:0][INDEX_BITS-1:0] destination;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] allocate;

  // the incoming word is the last candidate, behind every older word
  logic [CANDIDATES-1:0] ready;
  logic [CANDIDATES-1:0][INDEX_BITS-1:0] candidate_destination;
  logic [CANDIDATES-1:0][WIDTH-1:0] candidate_data;
  logic [CANDIDATES-1:0] first_select;
  logic [CANDIDATES-1:0] second_select;
  logic [CANDIDATES-1:0] taken;
  logic [CANDIDATES-1:0] remote;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      ready[index] = valid[index] && due[index] == '0;
      candidate_destination[index] = destination[index];
      candidate_data[index] = entries[index];
    end
    ready[DEPTH] = incoming_valid && incoming_due == '0;
    candidate_destination[DEPTH] = incoming_destination;
    candidate_data[DEPTH] = incoming_data;
  end

  function automatic logic [CANDIDATES-1:0] lowest(input logic [CANDIDATES-1:0] choices);
    return choices & ~(choices - 1'b1);
  endfunction

  // first word: the lowest due candidate
  assign first_select = lowest(ready);

  always_comb begin
    first_destination = '0;
    first_data = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      first_destination = first_destination | (candidate_destination[index] & {INDEX_BITS{first_select[index]}});
      first_data = first_data | (candidate_data[index] & {WIDTH{first_select[index]}});
    end
  end

  assign first_valid = |ready;

  // second word: the lowest due candidate for another destination. The destinations are compared
  // pairwise beside the first choice, so that the second choice does not wait for its destination.
  logic [CANDIDATES-1:0] other;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] same;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      for (int peer = 0; peer < CANDIDATES; peer++) begin
        same[index][peer] = candidate_destination[index] == candidate_destination[peer];
      end
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      if (exclude_valid) begin
        other[index] = ready[index] && candidate_destination[index] != exclude;
      end else begin
        other[index] = ready[index] && (same[index] & first_select) == '0;
      end
    end
  end

  assign second_select = lowest(other);

  always_comb begin
    second_destination = '0;
    second_data = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      second_destination = second_destination | (candidate_destination[index] & {INDEX_BITS{second_select[index]}});
      second_data = second_data | (candidate_data[index] & {WIDTH{second_select[index]}});
    end
  end

  assign second_valid = |second_select;

  // words that left, and due words for other slices that stay
  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      taken[index] = (first_select[index] && first_taken) || (second_select[index] && second_taken);
      remote[index] = !own_slot[candidate_destination[index]];
    end
  end

  // formed from the words not offered and the two offered words, so that the ring's answer
  // only passes the last gates
  // the first word also leaves when it is offered as the second word too (another buffer's word
  // went first) and is taken there
  assign due_left = |(ready & remote & ~first_select & ~second_select)
                    || (first_valid && !own_slot[first_destination] && !first_taken
                        && !(second_taken && first_select == second_select))
                    || (second_valid && !own_slot[second_destination] && !second_taken);

  // the incoming word is written into the lowest free entry whether it leaves or not, so that
  // the clock gates do not wait for the ring; it stays only if it did not leave
  assign free = ~valid;
  assign allocate = free & ~(free - 1'b1) & {DEPTH{incoming_valid}};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;
    logic [INDEX_BITS-1:0] target;

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming_data;
      target <= incoming_destination;
    end

    assign entries[index] = value;
    assign destination[index] = target;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[index] <= 1'b0;
      end else if (allocate[index]) begin
        valid[index] <= !taken[DEPTH];
      end else if (taken[index]) begin
        valid[index] <= 1'b0;
      end
    end

    // due counts fall every cycle and stay at 0
    always_ff @(posedge clk) begin
      if (allocate[index]) begin
        due[index] <= incoming_due == '0 ? '0 : incoming_due - 1'b1;
      end else if (due[index] != '0) begin
        due[index] <= due[index] - 1'b1;
      end
    end
  end

  always_comb begin
    count = '0;
    for (int index = 0; index < DEPTH; index++) begin
      count = count + COUNT_BITS'(valid[index]);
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

  no_free_entry : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(incoming_valid && !taken[DEPTH] && free == '0)));
  same_destination : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(first_valid && second_valid && !exclude_valid && first_destination == second_destination)));

endmodule
