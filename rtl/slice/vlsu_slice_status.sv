module vlsu_slice_status
  import vlsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [3:0]             wait_limit,

  input  logic                   loaded,
  input  logic [ID_BITS-1:0]     loaded_id,
  input  logic                   stored,
  input  logic                   bank_credit,
  input  logic                   command_credit,
  input  logic [2:0]             store_written,
  input  logic [2:0][ID_BITS-1:0] store_written_id,
  input  logic                   ecc_corrected,
  input  logic                   ecc_uncorrectable,
  input  logic                   bounced,

  // a due word for another slice stayed in its buffer this cycle
  input  logic                   due_left,

  output slice_status_t          status
);

  // up to three store elements reach the bank queue in a cycle, and the field carries one
  // acknowledge, so each id counts those not yet reported and the ids take turns
  localparam int UNREPORTED_BITS = 6;

  logic [IDS-1:0][UNREPORTED_BITS-1:0] unreported;
  logic [ID_BITS-1:0] turn;
  logic [IDS-1:0] owed;
  logic ack;
  logic [ID_BITS-1:0] ack_id;

  always_comb begin
    for (int id = 0; id < IDS; id++) begin
      owed[id] = unreported[id] != '0;
    end
    ack = |owed;
    ack_id = '0;
    for (int offset = IDS - 1; offset >= 0; offset--) begin
      if (owed[ID_BITS'(turn + ID_BITS'(offset))]) begin
        ack_id = ID_BITS'(turn + ID_BITS'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unreported <= '0;
      turn <= '0;
    end else begin
      for (int id = 0; id < IDS; id++) begin
        logic [1:0] arrived;
        arrived = '0;
        for (int port = 0; port < 3; port++) begin
          arrived = arrived + 2'(store_written[port] && store_written_id[port] == ID_BITS'(id));
        end
        unreported[id] <= unreported[id] + UNREPORTED_BITS'(arrived) - UNREPORTED_BITS'(ack && ack_id == ID_BITS'(id));
      end
      if (ack) begin
        turn <= ack_id + 1'b1;
      end
    end
  end

  // cycles in a row, up to the last one, with a due word left behind, saturating
  logic [3:0] waited;
  logic limit_on;

  always_ff @(posedge clk) begin
    if (!reset_n || !due_left) begin
      waited <= '0;
    end else if (waited != '1) begin
      waited <= waited + 1'b1;
    end
  end

  assign limit_on = wait_limit != '0;

  // identifiers are zero without their event, so that no unknown leaves the slice
  always_comb begin
    status.loaded = loaded;
    status.loaded_id = loaded ? loaded_id : '0;
    status.stored = stored;
    status.bank_credit = bank_credit;
    status.command_credit = command_credit;
    status.ack = ack;
    status.ack_id = ack ? ack_id : '0;
    status.ecc_corrected = ecc_corrected;
    status.ecc_uncorrectable = ecc_uncorrectable;
    status.bounced = bounced;
    status.waiting = limit_on && waited >= wait_limit;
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

  for (genvar id = 0; id < IDS; id++) begin : g_check
    unreported_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(unreported[id]) + 3 < 2 ** UNREPORTED_BITS));
  end

endmodule
