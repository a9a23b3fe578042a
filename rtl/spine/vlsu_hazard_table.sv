module vlsu_hazard_table
  import vlsu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            range_take,
  input  logic                            range_store,
  input  logic [ID_BITS-1:0]              range_id,
  input  logic [ELEMENT_ADDRESS_BITS-1:0] range_low,
  input  logic [ELEMENT_ADDRESS_BITS-1:0] range_high,
  input  logic                            range_whole,
  output logic                            hazard_clear,

  input  logic [IDS-1:0]                  release_id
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

  logic [IDS-1:0]                  entry_valid;
  logic [ELEMENT_ADDRESS_BITS-1:0] entry_low [IDS];
  logic [ELEMENT_ADDRESS_BITS-1:0] entry_high [IDS];
  logic                            entry_whole [IDS];
  logic [IDS-1:0]                  overlap;
  logic [IDS-1:0]                  enter;

  for (genvar id = 0; id < IDS; id++) begin : g_entry
    logic                            entry_clk;
    logic [ELEMENT_ADDRESS_BITS-1:0] low;
    logic [ELEMENT_ADDRESS_BITS-1:0] high;
    logic                            whole;

    assign enter[id] = range_take && range_store && range_id == ID_BITS'(id);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[id] <= 1'b0;
      end else if (enter[id]) begin
        entry_valid[id] <= 1'b1;
      end else if (release_id[id]) begin
        entry_valid[id] <= 1'b0;
      end
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enter[id]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      low <= range_low;
      high <= range_high;
      whole <= range_whole;
    end

    assign entry_low[id] = low;
    assign entry_high[id] = high;
    assign entry_whole[id] = whole;

    // read after write and write after write
    assign overlap[id] = entry_valid[id] && (entry_whole[id] || range_whole || (range_low <= entry_high[id] && entry_low[id] <= range_high));
  end

  assign hazard_clear = overlap == '0;

  // checks
  for (genvar id = 0; id < IDS; id++) begin : g_check
    entry_reused: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(enter[id] && (entry_valid[id] || release_id[id])));
  end

endmodule
