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

  // elements that are ready and found no free ring slot this cycle, the bank's two offers among them
  input  logic                 first_blocked,
  input  logic                 first_left,
  input  logic                 second_blocked,
  input  logic                 store_blocked,

  output slice_status_t        status
);

  logic [3:0] first_wait;
  logic [3:0] second_wait;
  logic [3:0] store_wait;
  logic limit_on;

  function automatic logic [3:0] count_up(input logic [3:0] count);
    return (count == '1) ? count : count + 1'b1;
  endfunction

  // cycles waited by each element, saturating. A blocked second word keeps its count when it
  // becomes the first.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_wait <= '0;
      second_wait <= '0;
    end else begin
      if (first_blocked) begin
        first_wait <= count_up(first_wait);
      end else if (first_left && second_blocked) begin
        first_wait <= count_up(second_wait);
      end else begin
        first_wait <= '0;
      end
      second_wait <= (second_blocked && !first_left) ? count_up(second_wait) : '0;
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
    status.waiting = limit_on && ((first_blocked && first_wait >= wait_limit) || (second_blocked && second_wait >= wait_limit)
                                  || (store_blocked && store_wait >= wait_limit));
  end

endmodule
