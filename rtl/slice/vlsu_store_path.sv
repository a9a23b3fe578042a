module vlsu_store_path
  import vlsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    ready_enable,
  input  logic [LANES-1:0]        own_slot,

  // lane port
  input  logic                    lane_store_valid,
  output logic                    lane_store_ready,
  input  logic [ELEMENT_BITS-1:0] lane_store_data,

  // store command from the address ring
  input  aring_slot_t             command,

  // due count of a command for each bank in the cycle after it is written
  input  logic [LANES-1:0][DUE_BITS-1:0] due_start,

  output logic                    stored,
  output logic                    command_credit,

  // the load word offered first, which the second store word must avoid
  input  logic                    exclude_valid,
  input  logic [INDEX_BITS-1:0]   exclude,

  // due store words on their way to their banks
  output dring_slot_t             first,
  output logic [INDEX_BITS-1:0]   first_bank,
  input  logic                    first_taken,
  output dring_slot_t             second,
  output logic [INDEX_BITS-1:0]   second_bank,
  input  logic                    second_taken,
  output logic                    due_left
);

  localparam int POINTER_BITS = $clog2(STORE_BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_BUFFER_DEPTH + 1);
  localparam int COMMAND_BITS = WORD_ADDRESS_BITS + INDEX_BITS + TAG_BITS + ID_BITS;
  localparam int TARGET_BITS = WORD_ADDRESS_BITS + ID_BITS;
  localparam int ELEMENT_ENTRY_BITS = ELEMENT_BITS + TARGET_BITS;
  localparam int DATA_COUNT_BITS = $clog2(STORE_DATA_DEPTH + 1);

  // a command reads the store buffer 6 cycles after it was on the ring input, whatever its hold
  localparam int READ_AGE = 5;

  function automatic logic [DUE_BITS-1:0] step(input logic [DUE_BITS-1:0] due);
    return due == '0 ? '0 : due - 1'b1;
  endfunction

  logic ready;
  logic accepted;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;
  logic full_unless_read;
  logic full_after_accept;
  logic read;

  // store buffer fill, written straight from the lane port
  assign lane_store_ready = ready;
  assign accepted = lane_store_valid && lane_store_ready;
  assign stored = accepted;

  // the lane handshake comes late, so it only picks between two fill levels worked out ahead
  assign full_unless_read = count == COUNT_BITS'(STORE_BUFFER_DEPTH) && !read;
  assign full_after_accept = count == COUNT_BITS'(STORE_BUFFER_DEPTH - 1) && !read;

  // ready rises with the first reset stage, so that a transfer in its first cycle lands after reset
  always_ff @(posedge clk) begin
    ready <= ready_enable && (!reset_n || !(full_unless_read || (full_after_accept && accepted)));
    if (!reset_n) begin
      count <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(accepted) - COUNT_BITS'(read);
      write_pointer <= write_pointer + POINTER_BITS'(accepted);
    end
  end

  // command queue
  logic command_push;
  logic command_valid;
  logic [COMMAND_BITS-1:0] command_head;
  logic [$clog2(COMMAND_QUEUE_DEPTH+1)-1:0] command_count;
  logic [DUE_BITS-1:0] head_age;
  logic [WORD_ADDRESS_BITS-1:0] head_address;
  logic [INDEX_BITS-1:0] head_bank;
  logic [TAG_BITS-1:0] head_tag;
  logic [ID_BITS-1:0] head_id;

  assign command_push = command.valid && command.kind == ARING_STORE;

  vlsu_slice_fifo #(
    .WIDTH    (COMMAND_BITS),
    .DEPTH    (COMMAND_QUEUE_DEPTH),
    .AGE_BITS (DUE_BITS),
    .AGED     (1'b1)
  ) u_commands (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .capture    (command_push),
    .push       (command_push),
    .push_data  ({command.address, command.index, command.tag, command.id}),
    .pop        (read),
    .head_valid (command_valid),
    .head_data  (command_head),
    .count      (command_count),
    .head_age   (head_age)
  );

  assign {head_address, head_bank, head_tag, head_id} = command_head;

  // store buffer read, while the words read and not yet gone fit the store-data buffer
  logic pending;
  logic pending_clk;
  logic [TARGET_BITS-1:0] pending_target;
  logic [INDEX_BITS-1:0] pending_bank;
  logic [DUE_BITS-1:0] pending_due;
  logic [DUE_BITS-1:0] read_due;
  logic [ELEMENT_BITS-1:0] buffer_data;
  logic [DATA_COUNT_BITS-1:0] data_count;
  logic [DATA_COUNT_BITS-1:0] data_held;
  logic [1:0] leaving;
  logic [1:0] left;

  assign read = command_valid && head_age >= DUE_BITS'(READ_AGE) && data_held < DATA_COUNT_BITS'(STORE_DATA_DEPTH);
  assign command_credit = read;

  always_comb begin
    logic [DUE_BITS:0] remaining;
    remaining = {1'b0, due_start[head_bank]} - {1'b0, head_age};
    read_due = remaining[DUE_BITS] ? '0 : step(remaining[DUE_BITS-1:0]);
  end

  // as in the bank port, words that left are taken off the count a cycle late
  always_ff @(posedge clk) begin
    pending <= reset_n && read;
    if (!reset_n) begin
      data_count <= '0;
      left <= '0;
    end else begin
      data_count <= data_count + DATA_COUNT_BITS'(read) - DATA_COUNT_BITS'(left);
      left <= leaving;
    end
  end

  assign data_held = data_count - DATA_COUNT_BITS'(left);

  vlsu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_target <= {head_address, head_id};
    pending_bank <= head_bank;
    pending_due <= read_due;
  end

  vlsu_sram_128x64 u_store_buffer (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (head_tag),
    .read_data     (buffer_data),
    .write_enable  (accepted),
    .write_address (write_pointer),
    .write_data    (lane_store_data)
  );

  // store-data buffer: words wait here for their due cycle and their slot
  logic first_valid;
  logic second_valid;
  logic [ELEMENT_ENTRY_BITS-1:0] first_entry;
  logic [ELEMENT_ENTRY_BITS-1:0] second_entry;
  logic [$clog2(STORE_DATA_DEPTH+2)-1:0] waiting_count;

  vlsu_due_buffer #(
    .WIDTH (ELEMENT_ENTRY_BITS),
    .DEPTH (STORE_DATA_DEPTH)
  ) u_store_data (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .own_slot             (own_slot),
    .incoming_valid       (pending),
    .incoming_due         (pending_due),
    .incoming_destination (pending_bank),
    .incoming_data        ({buffer_data, pending_target}),
    .exclude_valid        (exclude_valid),
    .exclude              (exclude),
    .first_valid          (first_valid),
    .first_destination    (first_bank),
    .first_data           (first_entry),
    .first_taken          (first_taken),
    .second_valid         (second_valid),
    .second_destination   (second_bank),
    .second_data          (second_entry),
    .second_taken         (second_taken),
    .due_left             (due_left),
    .count                (waiting_count)
  );

  assign leaving = 2'(first_valid && first_taken) + 2'(second_valid && second_taken);

  function automatic dring_slot_t slot_of(input logic valid, input logic [ELEMENT_ENTRY_BITS-1:0] entry);
    dring_slot_t slot;
    slot.valid = valid;
    slot.kind = DRING_STORE;
    slot.bounce = 1'b0;
    slot.id = entry[ID_BITS-1:0];
    slot.field = entry[ID_BITS +: WORD_ADDRESS_BITS];
    slot.data = entry[TARGET_BITS +: ELEMENT_BITS];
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

  buffer_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (count <= COUNT_BITS'(STORE_BUFFER_DEPTH)));
  data_accounting : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(data_held) == 32'(pending) + 32'(waiting_count)));
  command_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(command_count) <= COMMAND_QUEUE_DEPTH));
  read_before_write : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(read && count == '0)));
  store_same_address : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(read && accepted && head_tag == write_pointer)));

endmodule
