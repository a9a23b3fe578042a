module vlsu_bank_port
  import vlsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         correct_enable,

  // bank queue head
  input  logic                         head_valid,
  input  logic                         head_write,
  input  logic [WORD_ADDRESS_BITS-1:0] head_address,
  input  logic [ID_BITS-1:0]           head_id,
  input  logic [ELEMENT_BITS-1:0]      head_data,
  input  logic [INDEX_BITS-1:0]        head_lane,
  input  logic [TAG_BITS-1:0]          head_tag,
  output logic                         head_pop,

  // bank port
  output logic                         bank_req_valid,
  input  logic                         bank_req_ready,
  output logic                         bank_req_write,
  output logic [WORD_ADDRESS_BITS-1:0] bank_req_addr,
  output logic [CODE_BITS-1:0]         bank_req_data,
  input  logic                         bank_rsp_valid,
  input  logic [CODE_BITS-1:0]         bank_rsp_data,

  // events
  output logic                         ack,
  output logic [ID_BITS-1:0]           ack_id,
  output logic                         ecc_corrected,
  output logic                         ecc_uncorrectable,

  // checked read data on its way to the lane
  output dring_slot_t                  response,
  output logic [INDEX_BITS-1:0]        response_lane,
  input  logic                         response_delivered
);

  localparam int READ_BITS = INDEX_BITS + TAG_BITS + ID_BITS;
  localparam int ELEMENT_ENTRY_BITS = ELEMENT_BITS + 1 + READ_BITS;
  localparam int OUTSTANDING_BITS = $clog2(RESPONSE_BUFFER_DEPTH + 1);

  logic request_valid;
  logic request_taken;
  logic request_free;
  logic request_clk;
  logic [ID_BITS-1:0] request_id;
  logic [CODE_BITS-1:0] code;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic read_issued;

  // request register
  vlsu_secded_encoder u_encoder (
    .data (head_data),
    .code (code)
  );

  // the port closes as soon as the slice enters reset, a cycle before the request register clears
  assign bank_req_valid = request_valid && reset_n;
  assign request_taken = bank_req_valid && bank_req_ready;
  assign request_free = !request_valid || request_taken;
  assign head_pop = head_valid && request_free && (head_write || outstanding < OUTSTANDING_BITS'(RESPONSE_BUFFER_DEPTH));
  assign read_issued = head_pop && !head_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      bank_req_write <= 1'b0;
    end else if (request_free) begin
      request_valid <= head_pop;
      bank_req_write <= head_pop && head_write;
    end
  end

  vlsu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_req_addr <= head_address;
    bank_req_data <= code;
    request_id <= head_id;
  end

  assign ack = request_taken && bank_req_write;
  assign ack_id = request_id;

  // reads in flight, in request order
  logic response_arrived;
  logic read_head_valid;
  logic [READ_BITS-1:0] read_head;
  logic [OUTSTANDING_BITS-1:0] read_count;

  assign response_arrived = bank_rsp_valid && reset_n;

  vlsu_slice_fifo #(
    .WIDTH (READ_BITS),
    .DEPTH (RESPONSE_BUFFER_DEPTH)
  ) u_reads (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .capture    (read_issued),
    .push       (read_issued),
    .push_data  ({head_lane, head_tag, head_id}),
    .pop        (response_arrived),
    .head_valid (read_head_valid),
    .head_data  (read_head),
    .count      (read_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(read_issued) - OUTSTANDING_BITS'(response.valid && response_delivered);
    end
  end

  // response register
  logic response_valid;
  logic response_clk;
  logic [CODE_BITS-1:0] response_code;
  logic [READ_BITS-1:0] response_read;

  always_ff @(posedge clk) begin
    response_valid <= reset_n && response_arrived;
    response_read <= read_head;
  end

  vlsu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_arrived),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_code <= bank_rsp_data;
  end

  // check and correction
  logic [ELEMENT_BITS-1:0] checked_data;
  logic checked_error;
  logic corrected;
  logic uncorrectable;

  vlsu_secded_decoder u_decoder (
    .code           (response_code),
    .correct_enable (correct_enable),
    .data           (checked_data),
    .error          (checked_error),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

  assign ecc_corrected = response_valid && corrected;
  assign ecc_uncorrectable = response_valid && uncorrectable;

  // response buffer: checked words that wait for their ring slot or landing buffer
  logic [ELEMENT_ENTRY_BITS-1:0] checked;
  logic [ELEMENT_ENTRY_BITS-1:0] waiting_head;
  logic [ELEMENT_ENTRY_BITS-1:0] candidate;
  logic waiting_valid;
  logic [OUTSTANDING_BITS-1:0] waiting_count;
  logic [ELEMENT_BITS-1:0] candidate_data;
  logic candidate_error;
  logic [TAG_BITS-1:0] candidate_tag;
  logic [ID_BITS-1:0] candidate_id;

  assign checked = {checked_data, checked_error, response_read};

  vlsu_slice_fifo #(
    .WIDTH (ELEMENT_ENTRY_BITS),
    .DEPTH (RESPONSE_BUFFER_DEPTH)
  ) u_waiting (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .capture    (response_valid),
    .push       (response_valid && (waiting_valid || !response_delivered)),
    .push_data  (checked),
    .pop        (waiting_valid && response_delivered),
    .head_valid (waiting_valid),
    .head_data  (waiting_head),
    .count      (waiting_count)
  );

  assign candidate = waiting_valid ? waiting_head : checked;
  assign {candidate_data, candidate_error, response_lane, candidate_tag, candidate_id} = candidate;

  always_comb begin
    response = '0;
    response.valid = waiting_valid || response_valid;
    response.kind = DRING_LOAD;
    response.id = candidate_id;
    response.field[FIELD_TAG_LSB +: TAG_BITS] = candidate_tag;
    response.field[FIELD_ERROR_BIT] = candidate_error;
    response.data = candidate_data;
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

  too_many_reads : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (outstanding <= OUTSTANDING_BITS'(RESPONSE_BUFFER_DEPTH)));
  read_accounting : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(outstanding) == 32'(read_count) + 32'(response_valid) + 32'(waiting_count)));
  response_without_read : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(response_arrived && !read_head_valid)));

endmodule
