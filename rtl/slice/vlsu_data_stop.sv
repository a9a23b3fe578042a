module vlsu_data_stop
  import vlsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      own_slot,

  input  logic [DRING_BITS-1:0] ring_in,
  output logic [DRING_BITS-1:0] ring_out,

  // element addressed to this slice
  output dring_slot_t           arrival,
  input  logic                  load_taken,
  output logic                  bounced,

  // due words joining this leg, for different destinations
  input  dring_slot_t           first,
  input  logic [LANES-1:0]      first_destination,
  input  dring_slot_t           second,
  input  logic [LANES-1:0]      second_destination
);

  localparam int SLOT_BITS = DRING_SLOT_BITS;

  dring_slot_t [LANES-1:0] slot_in;
  logic [LANES-1:0] first_here;
  logic [LANES-1:0] second_here;
  logic taken;

  assign slot_in = ring_in;

  // own slot
  always_comb begin
    arrival = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      arrival = arrival | (slot_in[slot] & {SLOT_BITS{own_slot[slot]}});
    end
  end

  // store data is always taken, load data only while the landing buffer has room
  assign taken = arrival.valid && (arrival.kind == DRING_STORE || load_taken);
  assign bounced = arrival.valid && arrival.kind == DRING_LOAD && !load_taken;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    logic free;
    logic keep;
    logic first_target;
    logic second_target;
    logic valid;
    logic slot_clk;
    logic [SLOT_BITS-2:0] passing;
    logic [SLOT_BITS-2:0] next;
    logic [SLOT_BITS-2:0] payload;

    assign free = !slot_in[slot].valid;
    assign keep = slot_in[slot].valid && !(own_slot[slot] && taken);
    assign first_target = first.valid && first_destination[slot];
    assign second_target = second.valid && second_destination[slot];
    assign first_here[slot] = free && first_target;
    assign second_here[slot] = free && second_target && !first_target;

    // an element left in its own slot has passed its destination
    assign passing = {slot_in[slot].data, slot_in[slot].field, slot_in[slot].id, slot_in[slot].bounce || own_slot[slot], slot_in[slot].kind};

    always_comb begin
      if (slot_in[slot].valid) begin
        next = passing;
      end else if (first_target) begin
        next = first[SLOT_BITS-1:1];
      end else begin
        next = second[SLOT_BITS-1:1];
      end
    end

    always_ff @(posedge clk) begin
      valid <= reset_n && (keep || first_here[slot] || second_here[slot]);
    end

    // the gate may open for a slot that stays empty, which keeps its enable short
    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_in[slot].valid || first_target || second_target),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= next;
    end

    assign ring_out[slot*SLOT_BITS +: SLOT_BITS] = {payload, valid};
  end

endmodule
