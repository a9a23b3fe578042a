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

  // the two oldest checked words, offered to their slots
  output dring_slot_t                  first,
  output logic [INDEX_BITS-1:0]        first_lane,
  input  logic                         first_delivered,
  output dring_slot_t                  second,
  output logic [INDEX_BITS-1:0]        second_lane,
  input  logic                         second_delivered
);

  localparam int READ_BITS = INDEX_BITS + TAG_BITS + ID_BITS;
  localparam int ELEMENT_ENTRY_BITS = ELEMENT_BITS + 1 + READ_BITS;
  localparam int OUTSTANDING_BITS = $clog2(RESPONSE_BUFFER_DEPTH + 1);

  // the L2 takes at most this many reads before it answers the first
  localparam int BANK_READS = 8;
  localparam int BANK_READ_BITS = $clog2(BANK_READS + 1);

  logic request_valid;
  logic request_taken;
  logic request_free;
  logic request_clk;
  logic [ID_BITS-1:0] request_id;
  logic [CODE_BITS-1:0] code;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [BANK_READ_BITS-1:0] read_count;
  logic read_room;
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
  assign read_room = outstanding < OUTSTANDING_BITS'(RESPONSE_BUFFER_DEPTH) && read_count < BANK_READ_BITS'(BANK_READS);
  assign head_pop = head_valid && request_free && (head_write || read_room);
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

  // reads from the request register until their word leaves the response register, in request
  // order, so that the head belongs to the word in the response register
  logic response_arrived;
  logic response_valid;
  logic response_taken;
  logic read_head_valid;
  logic [READ_BITS-1:0] read_head;

  assign response_arrived = bank_rsp_valid && reset_n;

  vlsu_slice_fifo #(
    .WIDTH (READ_BITS),
    .DEPTH (BANK_READS)
  ) u_reads (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .capture    (read_issued),
    .push       (read_issued),
    .push_data  ({head_lane, head_tag, head_id}),
    .pop        (response_taken),
    .head_valid (read_head_valid),
    .head_data  (read_head),
    .count      (read_count)
  );

  // a word leaves from either offer, so up to two a cycle. The count is settled for the leaving
  // words first, because the read issue waits for the bank's ready, which comes later.
  logic [1:0] leaving;
  logic [OUTSTANDING_BITS-1:0] remaining;

  assign leaving = 2'(first.valid && first_delivered) + 2'(second.valid && second_delivered);
  assign remaining = outstanding - OUTSTANDING_BITS'(leaving);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= read_issued ? remaining + 1'b1 : remaining;
    end
  end

  // The response register holds its word while the buffer is full, as the last of the
  // RESPONSE_BUFFER_DEPTH places for checked words. No read is in flight then to overwrite it.
  localparam int DEPTH = RESPONSE_BUFFER_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic response_clk;
  logic [CODE_BITS-1:0] response_code;
  logic [OUTSTANDING_BITS-1:0] waiting_count;
  logic full;
  logic response_held;

  assign full = waiting_count == OUTSTANDING_BITS'(DEPTH);
  assign response_held = response_valid && full;
  assign response_taken = response_valid && !full;

  always_ff @(posedge clk) begin
    response_valid <= reset_n && (response_arrived || response_held);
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

  assign ecc_corrected = response_taken && corrected;
  assign ecc_uncorrectable = response_taken && uncorrectable;

  // response buffer of checked words waiting for their ring slot or landing buffer, oldest at the
  // read pointer
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] amount);
    logic [POINTER_BITS:0] sum;
    sum = (POINTER_BITS + 1)'(pointer) + (POINTER_BITS + 1)'(amount);
    return (sum >= (POINTER_BITS + 1)'(DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(DEPTH)) : POINTER_BITS'(sum);
  endfunction

  logic [ELEMENT_ENTRY_BITS-1:0] checked;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] behind_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0][ELEMENT_ENTRY_BITS-1:0] entries;
  logic [ELEMENT_ENTRY_BITS-1:0] head;
  logic [ELEMENT_ENTRY_BITS-1:0] behind;
  logic buffered_one;
  logic buffered_two;

  assign checked = {checked_data, checked_error, read_head};
  assign behind_pointer = advance(read_pointer, 2'd1);
  assign buffered_one = waiting_count != '0;
  assign buffered_two = waiting_count > OUTSTANDING_BITS'(1);

  // entries are picked by compare, as the pointers have values without an entry
  always_comb begin
    head = '0;
    behind = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entries[index] & {ELEMENT_ENTRY_BITS{read_pointer == POINTER_BITS'(index)}});
      behind = behind | (entries[index] & {ELEMENT_ENTRY_BITS{behind_pointer == POINTER_BITS'(index)}});
    end
  end

  // the two oldest words are offered, the word just checked among them
  logic [ELEMENT_ENTRY_BITS-1:0] first_word;
  logic [ELEMENT_ENTRY_BITS-1:0] second_word;
  logic second_present;
  logic [ELEMENT_BITS-1:0] first_data;
  logic first_error;
  logic [TAG_BITS-1:0] first_tag;
  logic [ID_BITS-1:0] first_id;
  logic [ELEMENT_BITS-1:0] second_data;
  logic second_error;
  logic [TAG_BITS-1:0] second_tag;
  logic [ID_BITS-1:0] second_id;

  assign first_word = buffered_one ? head : checked;
  assign second_word = buffered_two ? behind : checked;
  assign second_present = buffered_two || (buffered_one && response_valid);
  assign {first_data, first_error, first_lane, first_tag, first_id} = first_word;
  assign {second_data, second_error, second_lane, second_tag, second_id} = second_word;

  // a second word for the same lane would need the first one's slot, so it is not offered
  always_comb begin
    first = '0;
    first.valid = buffered_one || response_valid;
    first.kind = DRING_LOAD;
    first.id = first_id;
    first.field[FIELD_TAG_LSB +: TAG_BITS] = first_tag;
    first.field[FIELD_ERROR_BIT] = first_error;
    first.data = first_data;
    second = '0;
    second.valid = second_present && second_lane != first_lane;
    second.kind = DRING_LOAD;
    second.id = second_id;
    second.field[FIELD_TAG_LSB +: TAG_BITS] = second_tag;
    second.field[FIELD_ERROR_BIT] = second_error;
    second.data = second_data;
  end

  // The checked word is stored unless it left from an offer, and it is never offered while the
  // buffer is full. When only the second buffered word leaves, one entry is popped and the head's
  // word is written into the freed entry, which is the new head, so that the order is kept.
  logic checked_left;
  logic push;
  logic [1:0] popped;
  logic head_kept;

  assign checked_left = buffered_one ? !buffered_two && second_delivered : first_delivered;
  assign push = response_taken && !checked_left;
  assign popped = 2'(buffered_one && first_delivered) + 2'(buffered_two && second_delivered);
  assign head_kept = buffered_two && second_delivered && !first_delivered;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      waiting_count <= '0;
    end else begin
      read_pointer <= advance(read_pointer, popped);
      write_pointer <= advance(write_pointer, 2'(push));
      waiting_count <= waiting_count + OUTSTANDING_BITS'(push) - OUTSTANDING_BITS'(popped);
    end
  end

  // the entry at the write pointer is free unless the buffer is full, so it takes every checked
  // word and keeps it on a push
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load;
    logic keep_head;
    logic entry_clk;
    logic [ELEMENT_ENTRY_BITS-1:0] value;

    assign keep_head = buffered_two && behind_pointer == POINTER_BITS'(index);
    assign load = (response_taken && write_pointer == POINTER_BITS'(index)) || (head_kept && behind_pointer == POINTER_BITS'(index));

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= keep_head ? head : checked;
    end

    assign entries[index] = value;
  end

  // the checks start once the reset has acted, because a random start state breaks them before.
  // The flag is a bit, which starts at 0 even then, and synthesis drops it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  too_many_reads : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (outstanding <= OUTSTANDING_BITS'(RESPONSE_BUFFER_DEPTH)));
  read_accounting : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(outstanding) == 32'(read_count) + 32'(waiting_count)));
  response_without_read : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(response_valid && !read_head_valid)));
  response_into_held : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(response_arrived && response_held)));
  buffer_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(waiting_count) + 32'(push) - 32'(popped) <= DEPTH));
  second_before_first : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(second.valid && !first.valid)));

endmodule
