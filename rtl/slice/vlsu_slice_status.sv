module vlsu_slice_status
  import vlsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [3:0]           wait_limit,

  input  logic                 loaded,
  input  logic [ID_BITS-1:0]   loaded_id,
  input  logic                 stored,
  input  logic                 bank_credit,
  input  logic                 command_credit,
  input  logic                 ack,
  input  logic [ID_BITS-1:0]   ack_id,
  input  logic                 ecc_corrected,
  input  logic                 ecc_uncorrectable,
  input  logic                 bounced,

  // an element that is ready and found no free ring slot this cycle
  input  logic                 response_blocked,
  input  logic                 store_blocked,

  output slice_status_t        status
);

  logic [3:0] response_wait;
  logic [3:0] store_wait;
  logic limit_on;

  // cycles waited by the current element, saturating
  always_ff @(posedge clk) begin
    if (!reset_n || !response_blocked) begin
      response_wait <= '0;
    end else if (response_wait != '1) begin
      response_wait <= response_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !store_blocked) begin
      store_wait <= '0;
    end else if (store_wait != '1) begin
      store_wait <= store_wait + 1'b1;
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
    status.waiting = limit_on && ((response_blocked && response_wait >= wait_limit) || (store_blocked && store_wait >= wait_limit));
  end

endmodule
