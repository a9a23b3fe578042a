module vlsu_completion
  import vlsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic                        start_store,
  input  logic [ID_BITS-1:0]          start_id,
  input  logic [LAST_INDEX_BITS-1:0]  start_last_index,
  output logic [IDS-1:0]              id_active,
  output logic [IDS-1:0]              release_id,

  input  logic [LANES-1:0]            loaded,
  input  logic [LANES-1:0][ID_BITS-1:0] loaded_id,
  input  logic [LANES-1:0]            stored,
  input  logic [LANES-1:0]            ack,
  input  logic [LANES-1:0][ID_BITS-1:0] ack_id,

  output logic [IDS-1:0]              seq_done,
  output logic [LANES-1:0]            seq_load_delivered,
  output logic [LANES-1:0]            seq_store_accepted
);

  // checks start once the reset has been low for four cycles, since a random
  // start state breaks them before; synthesis drops these flags
  bit [2:0] reset_cycles;
  bit reset_seen;

  initial begin
    reset_cycles = '0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int EVENT_BITS = $clog2(LANES + 1);
  localparam int LENGTH_BITS = LAST_INDEX_BITS + 1;

  // per-lane counts to the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_load_delivered <= '0;
      seq_store_accepted <= '0;
    end else begin
      seq_load_delivered <= loaded;
      seq_store_accepted <= stored;
    end
  end

  // events per id, one cycle behind the spine stops
  logic [IDS-1:0]        store_kind;
  logic [EVENT_BITS-1:0] increment [IDS];
  logic [LENGTH_BITS-1:0] remaining [IDS];

  for (genvar id = 0; id < IDS; id++) begin : g_id
    logic [EVENT_BITS-1:0] load_events;
    logic [EVENT_BITS-1:0] store_events;
    logic                  begins;

    always_comb begin
      load_events = '0;
      store_events = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        load_events = load_events + EVENT_BITS'(loaded[lane] && loaded_id[lane] == ID_BITS'(id));
        store_events = store_events + EVENT_BITS'(ack[lane] && ack_id[lane] == ID_BITS'(id));
      end
    end

    assign begins = start && start_id == ID_BITS'(id);
    assign release_id[id] = id_active[id] && increment[id] != '0 && remaining[id] == LENGTH_BITS'(increment[id]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment[id] <= '0;
        id_active[id] <= 1'b0;
        seq_done[id] <= 1'b0;
      end else begin
        increment[id] <= store_kind[id] ? store_events : load_events;
        seq_done[id] <= release_id[id];
        if (begins) begin
          id_active[id] <= 1'b1;
        end else if (release_id[id]) begin
          id_active[id] <= 1'b0;
        end
      end
    end

    // elements left until the operation completes
    always_ff @(posedge clk) begin
      if (begins) begin
        store_kind[id] <= start_store;
        remaining[id] <= LENGTH_BITS'(start_last_index) + 1'b1;
      end else begin
        remaining[id] <= remaining[id] - LENGTH_BITS'(increment[id]);
      end
    end

    // checks
    start_while_active: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(begins && (id_active[id] || increment[id] != '0)));
    events_beyond_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(id_active[id] && LENGTH_BITS'(increment[id]) > remaining[id]));
    events_while_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(!id_active[id] && increment[id] != '0));
  end

endmodule
