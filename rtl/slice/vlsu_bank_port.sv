module vlsu_bank_port
  import vlsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         correct_enable,
  input  logic [LANES-1:0]             own_slot,

  // bank queue
  input  logic                         read_valid,
  input  logic                         read_blocked,
  input  logic                         read_oldest,
  input  logic [WORD_ADDRESS_BITS-1:0] read_address,
  input  logic [INDEX_BITS-1:0]        read_lane,
  input  logic [TAG_BITS-1:0]          read_tag,
  input  logic [ID_BITS-1:0]           read_id,
  input  logic [DUE_BITS-1:0]          read_due,
  output logic                         read_pop,
  input  logic                         write_valid,
  input  logic [WORD_ADDRESS_BITS-1:0] write_address,
  input  logic [ID_BITS-1:0]           write_id,
  input  logic [ELEMENT_BITS-1:0]      write_data,
  output logic                         write_pop,

  // bank port
  output logic                         bank_req_valid,
  input  logic                         bank_req_ready,
  output logic                         bank_req_write,
  output logic [WORD_ADDRESS_BITS-1:0] bank_req_addr,
  output logic [CODE_BITS-1:0]         bank_req_data,
  input  logic                         bank_rsp_valid,
  input  logic [CODE_BITS-1:0]         bank_rsp_data,

  // events
  output logic                         ecc_corrected,
  output logic                         ecc_uncorrectable,

  // another buffer's first word, which the second load word must avoid
  input  logic                         exclude_valid,
  input  logic [INDEX_BITS-1:0]        exclude,

  // due load words on their way to the lanes
  output dring_slot_t                  first,
  output logic [INDEX_BITS-1:0]        first_lane,
  input  logic                         first_taken,
  output dring_slot_t                  second,
  output logic [INDEX_BITS-1:0]        second_lane,
  input  logic                         second_taken,
  output logic                         due_left
);

  localparam int READ_BITS = INDEX_BITS + TAG_BITS + ID_BITS;
  localparam int ELEMENT_ENTRY_BITS = ELEMENT_BITS + 1 + TAG_BITS + ID_BITS;
  localparam int OUTSTANDING_BITS = $clog2(RESPONSE_BUFFER_DEPTH + 1);
  localparam int AT_BANK_BITS = $clog2(READ_QUEUE_DEPTH + 1);

  function automatic logic [DUE_BITS-1:0] step(input logic [DUE_BITS-1:0] due);
    return due == '0 ? '0 : due - 1'b1;
  endfunction

  logic request_valid;
  logic request_taken;
  logic request_free;
  logic request_clk;
  logic [CODE_BITS-1:0] code;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [AT_BANK_BITS-1:0] at_bank;
  logic read_eligible;
  logic [1:0] leaving;
  logic [1:0] left;
  logic [OUTSTANDING_BITS-1:0] in_flight;

  // request register: the oldest request unless it must wait, else the oldest store data unless
  // a request waits ahead of it
  vlsu_secded_encoder u_encoder (
    .data (write_data),
    .code (code)
  );

  // the port closes as soon as the slice enters reset, a cycle before the request register clears
  assign bank_req_valid = request_valid && reset_n;
  assign request_taken = bank_req_valid && bank_req_ready;
  assign request_free = !request_valid || request_taken;
  assign read_eligible = read_valid && !read_blocked && at_bank < AT_BANK_BITS'(READ_QUEUE_DEPTH)
                         && in_flight < OUTSTANDING_BITS'(RESPONSE_BUFFER_DEPTH);
  assign read_pop = request_free && read_eligible;
  assign write_pop = request_free && !read_eligible && !read_oldest && write_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      bank_req_write <= 1'b0;
    end else if (request_free) begin
      request_valid <= read_pop || write_pop;
      bank_req_write <= write_pop;
    end
  end

  vlsu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (read_pop || write_pop),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_req_addr <= read_eligible ? read_address : write_address;
    bank_req_data <= code;
  end

  // reads at the bank, in request order, with their due counts
  logic response_arrived;
  logic read_head_valid;
  logic [READ_BITS+DUE_BITS-1:0] read_head;
  logic [DUE_BITS-1:0] read_head_age;
  logic [AT_BANK_BITS-1:0] read_count;
  logic [DUE_BITS-1:0] popped_due;
  logic [DUE_BITS-1:0] response_due;
  logic [READ_BITS-1:0] response_read_next;

  assign response_arrived = bank_rsp_valid && reset_n;

  // the count in the cycle after the pop
  assign popped_due = step(read_due);

  vlsu_slice_fifo #(
    .WIDTH    (READ_BITS + DUE_BITS),
    .DEPTH    (READ_QUEUE_DEPTH),
    .AGE_BITS (DUE_BITS),
    .AGED     (1'b1)
  ) u_reads (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .capture    (read_pop),
    .push       (read_pop),
    .push_data  ({read_lane, read_tag, read_id, popped_due}),
    .pop        (response_arrived),
    .head_valid (read_head_valid),
    .head_data  (read_head),
    .count      (read_count),
    .head_age   (read_head_age)
  );

  assign at_bank = read_count;

  always_comb begin
    logic [DUE_BITS:0] remaining;
    remaining = {1'b0, read_head[DUE_BITS-1:0]} - {1'b0, read_head_age};
    response_due = remaining[DUE_BITS] ? '0 : step(remaining[DUE_BITS-1:0]);
    response_read_next = read_head[DUE_BITS +: READ_BITS];
  end

  // words that left the slice are taken off the count a cycle late, to keep the ring off its
  // inputs; the count of the cycle is formed from both
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      left <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(read_pop) - OUTSTANDING_BITS'(left);
      left <= leaving;
    end
  end

  assign in_flight = outstanding - OUTSTANDING_BITS'(left);

  // response register
  logic response_valid;
  logic response_clk;
  logic [CODE_BITS-1:0] response_code;
  logic [SECDED_TERM_BITS-1:0] response_terms;
  logic [READ_BITS-1:0] response_read;
  logic [DUE_BITS-1:0] checked_due;

  always_ff @(posedge clk) begin
    response_valid <= reset_n && response_arrived;
    response_read <= response_read_next;
    checked_due <= response_due;
  end

  vlsu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_arrived),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // the first levels of the check are formed ahead of the register, where the bank input's
  // budget leaves room, so that the checked word reaches the ring slots in the next cycle
  always_ff @(posedge response_clk) begin
    response_code <= bank_rsp_data;
    response_terms <= secded_terms(bank_rsp_data);
  end

  // check and correction
  logic [ELEMENT_BITS-1:0] checked_data;
  logic checked_error;
  logic corrected;
  logic uncorrectable;

  vlsu_secded_decoder u_decoder (
    .code           (response_code),
    .terms          (response_terms),
    .correct_enable (correct_enable),
    .data           (checked_data),
    .error          (checked_error),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

  assign ecc_corrected = response_valid && corrected;
  assign ecc_uncorrectable = response_valid && uncorrectable;

  // response buffer: checked words wait here for their due cycle and their slot
  logic [INDEX_BITS-1:0] checked_lane;
  logic [TAG_BITS-1:0] checked_tag;
  logic [ID_BITS-1:0] checked_id;
  logic first_valid;
  logic second_valid;
  logic [ELEMENT_ENTRY_BITS-1:0] first_entry;
  logic [ELEMENT_ENTRY_BITS-1:0] second_entry;
  logic [$clog2(RESPONSE_BUFFER_DEPTH+2)-1:0] waiting_count;

  assign {checked_lane, checked_tag, checked_id} = response_read;

  vlsu_due_buffer #(
    .WIDTH (ELEMENT_ENTRY_BITS),
    .DEPTH (RESPONSE_BUFFER_DEPTH)
  ) u_response_buffer (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .own_slot             (own_slot),
    .incoming_valid       (response_valid),
    .incoming_due         (checked_due),
    .incoming_destination (checked_lane),
    .incoming_data        ({checked_data, checked_error, checked_tag, checked_id}),
    .exclude_valid        (exclude_valid),
    .exclude              (exclude),
    .first_valid          (first_valid),
    .first_destination    (first_lane),
    .first_data           (first_entry),
    .first_taken          (first_taken),
    .second_valid         (second_valid),
    .second_destination   (second_lane),
    .second_data          (second_entry),
    .second_taken         (second_taken),
    .due_left             (due_left),
    .count                (waiting_count)
  );

  assign leaving = 2'(first_valid && first_taken) + 2'(second_valid && second_taken);

  function automatic dring_slot_t slot_of(input logic valid, input logic [ELEMENT_ENTRY_BITS-1:0] entry);
    dring_slot_t slot;
    slot = '0;
    slot.valid = valid;
    slot.kind = DRING_LOAD;
    slot.id = entry[ID_BITS-1:0];
    slot.field[FIELD_TAG_LSB +: TAG_BITS] = entry[ID_BITS +: TAG_BITS];
    slot.field[FIELD_ERROR_BIT] = entry[ID_BITS + TAG_BITS];
    slot.data = entry[ID_BITS + TAG_BITS + 1 +: ELEMENT_BITS];
    return slot;
  endfunction

  assign first = slot_of(first_valid, first_entry);
  assign second = slot_of(second_valid, second_entry);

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

  too_many_reads : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (in_flight <= OUTSTANDING_BITS'(RESPONSE_BUFFER_DEPTH)));
  read_accounting : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(in_flight) == 32'(read_count) + 32'(response_valid) + 32'(waiting_count)));
  response_without_read : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(response_arrived && !read_head_valid)));

endmodule
