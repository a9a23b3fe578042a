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

  // elements joining this leg
  input  dring_slot_t           response,
  input  logic [LANES-1:0]      response_destination,
  output logic                  response_inserted,
  input  dring_slot_t           store,
  input  logic [LANES-1:0]      store_destination,
  output logic                  store_inserted
);

  localparam int SLOT_BITS = DRING_SLOT_BITS;

  dring_slot_t [LANES-1:0] slot_in;
  logic [LANES-1:0] response_here;
  logic [LANES-1:0] store_here;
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
    logic response_target;
    logic store_target;
    logic valid;
    logic slot_clk;
    logic [SLOT_BITS-2:0] passing;
    logic [SLOT_BITS-2:0] next;
    logic [SLOT_BITS-2:0] payload;

    assign free = !slot_in[slot].valid;
    assign keep = slot_in[slot].valid && !(own_slot[slot] && taken);
    assign response_target = response.valid && response_destination[slot];
    assign store_target = store.valid && store_destination[slot];
    assign response_here[slot] = free && response_target;
    assign store_here[slot] = free && store_target && !response_target;

    // an element left in its own slot has passed its destination
    assign passing = {slot_in[slot].data, slot_in[slot].field, slot_in[slot].id, slot_in[slot].bounce || own_slot[slot], slot_in[slot].kind};

    always_comb begin
      if (slot_in[slot].valid) begin
        next = passing;
      end else if (response_target) begin
        next = response[SLOT_BITS-1:1];
      end else begin
        next = store[SLOT_BITS-1:1];
      end
    end

    always_ff @(posedge clk) begin
      valid <= reset_n && (keep || response_here[slot] || store_here[slot]);
    end

    // the gate may open for a slot that stays empty, which keeps its enable short
    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_in[slot].valid || response_target || store_target),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload <= next;
    end

    assign ring_out[slot*SLOT_BITS +: SLOT_BITS] = {payload, valid};
  end

  assign response_inserted = |response_here;
  assign store_inserted = |store_here;

endmodule
