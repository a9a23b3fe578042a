module vlsu_store_path
  import vlsu_pkg::*;
#(
  parameter int HOLD_BITS = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    ready_enable,

  // lane port
  input  logic                    lane_store_valid,
  output logic                    lane_store_ready,
  input  logic [ELEMENT_BITS-1:0] lane_store_data,

  // store command from the address ring
  input  aring_slot_t             command,

  // cycles that a command for each bank waits beyond its normal time
  input  logic [LANES-1:0][HOLD_BITS-1:0] hold,

  output logic                    stored,
  output logic                    command_credit,

  // store data on its way to its bank
  output dring_slot_t             store,
  output logic [INDEX_BITS-1:0]   store_bank,
  input  logic                    store_delivered
);

  localparam int POINTER_BITS = $clog2(STORE_BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_BUFFER_DEPTH + 1);
  localparam int COMMAND_BITS = WORD_ADDRESS_BITS + INDEX_BITS + TAG_BITS + ID_BITS;
  localparam int TARGET_BITS = WORD_ADDRESS_BITS + INDEX_BITS + ID_BITS;
  localparam int ELEMENT_ENTRY_BITS = ELEMENT_BITS + TARGET_BITS;
  localparam int SKID_DEPTH = 2;
  localparam int SKID_COUNT_BITS = $clog2(SKID_DEPTH + 1);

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
  logic [WORD_ADDRESS_BITS-1:0] head_address;
  logic [INDEX_BITS-1:0] head_bank;
  logic [TAG_BITS-1:0] head_tag;
  logic [ID_BITS-1:0] head_id;

  assign command_push = command.valid && command.kind == ARING_STORE;

  vlsu_slice_fifo #(
    .WIDTH (COMMAND_BITS),
    .DEPTH (COMMAND_QUEUE_DEPTH)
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
    .count      (command_count)
  );

  assign {head_address, head_bank, head_tag, head_id} = command_head;

  // cycles since each command was queued, saturating, in the queue's own entry order. As in the
  // bank queue, the write only marks the entry fresh, to keep the count off the ring-input paths.
  localparam int ENTRY_POINTER_BITS = $clog2(COMMAND_QUEUE_DEPTH);

  function automatic logic [ENTRY_POINTER_BITS-1:0] next_entry_of(input logic [ENTRY_POINTER_BITS-1:0] entry);
    return (entry == ENTRY_POINTER_BITS'(COMMAND_QUEUE_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  logic [ENTRY_POINTER_BITS-1:0] age_write;
  logic [ENTRY_POINTER_BITS-1:0] age_read;
  logic [COMMAND_QUEUE_DEPTH-1:0] fresh;
  logic [COMMAND_QUEUE_DEPTH-1:0][HOLD_BITS-1:0] age;
  logic [HOLD_BITS-1:0] head_age;
  logic head_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age_write <= '0;
      age_read <= '0;
    end else begin
      age_write <= command_push ? next_entry_of(age_write) : age_write;
      age_read <= read ? next_entry_of(age_read) : age_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < COMMAND_QUEUE_DEPTH; entry++) begin
      if (!reset_n) begin
        fresh[entry] <= 1'b0;
        age[entry] <= '0;
      end else begin
        fresh[entry] <= command_push && age_write == ENTRY_POINTER_BITS'(entry);
        if (fresh[entry]) begin
          age[entry] <= HOLD_BITS'(1);
        end else if (age[entry] != '1) begin
          age[entry] <= age[entry] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    head_age = '0;
    for (int entry = 0; entry < COMMAND_QUEUE_DEPTH; entry++) begin
      head_age = head_age | (age[entry] & {HOLD_BITS{age_read == ENTRY_POINTER_BITS'(entry) && !fresh[entry]}});
    end
  end

  // the head reads the store buffer once its hold has run out
  assign head_held = head_age < hold[head_bank];

  // store buffer read, at most two elements behind the ring
  logic pending;
  logic pending_clk;
  logic [TARGET_BITS-1:0] pending_target;
  logic [ELEMENT_BITS-1:0] buffer_data;
  logic skid_valid;
  logic [ELEMENT_ENTRY_BITS-1:0] skid_head;
  logic [SKID_COUNT_BITS-1:0] skid_count;
  logic [ELEMENT_ENTRY_BITS-1:0] candidate;
  logic [ELEMENT_BITS-1:0] candidate_data;
  logic [WORD_ADDRESS_BITS-1:0] candidate_address;
  logic [ID_BITS-1:0] candidate_id;

  assign read = command_valid && !head_held && 32'(skid_count) + 32'(pending) < SKID_DEPTH;
  assign command_credit = read;

  always_ff @(posedge clk) begin
    pending <= reset_n && read;
  end

  vlsu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_target <= {head_address, head_bank, head_id};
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

  vlsu_slice_fifo #(
    .WIDTH (ELEMENT_ENTRY_BITS),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .capture    (pending),
    .push       (pending && (skid_valid || !store_delivered)),
    .push_data  ({buffer_data, pending_target}),
    .pop        (skid_valid && store_delivered),
    .head_valid (skid_valid),
    .head_data  (skid_head),
    .count      (skid_count)
  );

  assign candidate = skid_valid ? skid_head : {buffer_data, pending_target};
  assign {candidate_data, candidate_address, store_bank, candidate_id} = candidate;

  always_comb begin
    store.valid = skid_valid || pending;
    store.kind = DRING_STORE;
    store.bounce = 1'b0;
    store.id = candidate_id;
    store.field = candidate_address;
    store.data = candidate_data;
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

  buffer_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (count <= COUNT_BITS'(STORE_BUFFER_DEPTH)));
  command_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(command_count) <= COMMAND_QUEUE_DEPTH));
  read_before_write : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(read && count == '0)));
  store_same_address : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(read && accepted && head_tag == write_pointer)));

endmodule
