module vlsu_bank_queue
  import vlsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // due count of a request for each lane in the cycle after it is written
  input  logic [LANES-1:0][DUE_BITS-1:0] due_start,

  // writers; store data written in the cycle of a request counts as later
  input  aring_slot_t                  request,
  input  dring_slot_t                  outward_store,
  input  dring_slot_t                  inward_store,
  input  dring_slot_t                  local_store,

  // oldest load request
  output logic                         read_valid,
  output logic                         read_blocked,
  output logic                         read_oldest,
  output logic [WORD_ADDRESS_BITS-1:0] read_address,
  output logic [INDEX_BITS-1:0]        read_lane,
  output logic [TAG_BITS-1:0]          read_tag,
  output logic [ID_BITS-1:0]           read_id,
  output logic [DUE_BITS-1:0]          read_due,
  input  logic                         read_pop,

  // oldest store data
  output logic                         write_valid,
  output logic [WORD_ADDRESS_BITS-1:0] write_address,
  output logic [ID_BITS-1:0]           write_id,
  output logic [ELEMENT_BITS-1:0]      write_data,
  input  logic                         write_pop,

  // store data written in this cycle
  output logic [2:0]                   stored,
  output logic [2:0][ID_BITS-1:0]      stored_id
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  function automatic logic [INDEX_WIDTH-1:0] next_of(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // store data
  localparam int PORTS = 3;
  localparam int WRITE_BITS = WORD_ADDRESS_BITS + ID_BITS + ELEMENT_BITS;

  // built from shifts rather than a variable part-select, so that no value of the amount reads
  // past the end of a vector
  localparam int AMOUNT_BITS = $clog2(PORTS + 1);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input logic [AMOUNT_BITS-1:0] amount);
    return (pointer << amount) | (pointer >> (DEPTH - int'(amount)));
  endfunction

  logic [PORTS-1:0] store_valid;
  logic [PORTS-1:0][WRITE_BITS-1:0] store_entry;
  logic [PORTS-1:0][DEPTH-1:0] position;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] oldest_write;
  logic [INDEX_WIDTH-1:0] oldest_write_index;
  logic [PORTS-1:0] filled;
  logic [DEPTH-1:0] load;
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] written;
  logic [DEPTH-1:0][WRITE_BITS-1:0] write_entries;
  logic [WRITE_BITS-1:0] write_head;

  assign store_valid[0] = outward_store.valid && outward_store.kind == DRING_STORE;
  assign store_entry[0] = {outward_store.field, outward_store.id, outward_store.data};
  assign store_valid[1] = inward_store.valid && inward_store.kind == DRING_STORE;
  assign store_entry[1] = {inward_store.field, inward_store.id, inward_store.data};
  assign store_valid[2] = local_store.valid;
  assign store_entry[2] = {local_store.field, local_store.id, local_store.data};

  assign stored = store_valid;
  assign stored_id = {local_store.id, inward_store.id, outward_store.id};

  // writers fill consecutive entries from the write pointer
  always_comb begin
    written = '0;
    for (int port = 0; port < PORTS; port++) begin
      position[port] = rotate(write_pointer, AMOUNT_BITS'(written));
      written = written + COUNT_BITS'(store_valid[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= DEPTH'(1);
      oldest_write <= DEPTH'(1);
      oldest_write_index <= '0;
      write_count <= '0;
    end else begin
      write_pointer <= rotate(write_pointer, AMOUNT_BITS'(written));
      oldest_write <= write_pop ? rotate(oldest_write, AMOUNT_BITS'(1)) : oldest_write;
      oldest_write_index <= write_pop ? next_of(oldest_write_index) : oldest_write_index;
      write_count <= write_count + written - COUNT_BITS'(write_pop);
    end
  end

  // entries loaded this cycle, kept apart from the wide data selects
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      filled[port] = written > COUNT_BITS'(port);
    end
    load = '0;
    for (int port = 0; port < PORTS; port++) begin
      load = load | (rotate(write_pointer, AMOUNT_BITS'(port)) & {DEPTH{filled[port]}});
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_write
    logic [PORTS-1:0] select;
    logic [WRITE_BITS-1:0] next;
    logic [WRITE_BITS-1:0] value;
    logic entry_clk;

    always_comb begin
      next = '0;
      for (int port = 0; port < PORTS; port++) begin
        select[port] = store_valid[port] && position[port][index];
        next = next | (store_entry[port] & {WRITE_BITS{select[port]}});
      end
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= next;
    end

    assign write_entries[index] = value;
  end

  always_comb begin
    write_head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      write_head = write_head | (write_entries[index] & {WRITE_BITS{oldest_write[index]}});
    end
  end

  assign write_valid = write_count != '0;
  assign {write_address, write_id, write_data} = write_head;

  // load requests
  localparam int READ_BITS = WORD_ADDRESS_BITS + INDEX_BITS + TAG_BITS + ID_BITS;

  logic request_valid;
  logic [INDEX_WIDTH-1:0] read_write_index;
  logic [INDEX_WIDTH-1:0] read_read_index;
  logic [COUNT_BITS-1:0] read_count;
  logic [DEPTH-1:0][READ_BITS-1:0] read_entries;
  logic [DEPTH-1:0][DUE_BITS-1:0] due;
  logic [DEPTH-1:0][COUNT_BITS-1:0] ahead;
  logic popped;
  logic [READ_BITS-1:0] read_head;
  logic [COUNT_BITS-1:0] head_ahead;
  logic [COUNT_BITS-1:0] head_count;

  assign request_valid = request.valid && request.kind == ARING_LOAD;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_write_index <= '0;
      read_read_index <= '0;
      read_count <= '0;
    end else begin
      read_write_index <= request_valid ? next_of(read_write_index) : read_write_index;
      read_read_index <= read_pop ? next_of(read_read_index) : read_read_index;
      read_count <= read_count + COUNT_BITS'(request_valid) - COUNT_BITS'(read_pop);
    end
  end

  // each request keeps the cycles left to its due cycle, 6 + hold when written, and the number of
  // older store data entries still queued. The count takes each write pop a cycle late, to keep
  // the pop off its inputs, so a count in the queue is one too high for a cycle after a pop.
  always_ff @(posedge clk) begin
    popped <= write_pop;
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_read
    logic write_here;
    logic entry_clk;
    logic [READ_BITS-1:0] value;

    assign write_here = request_valid && read_write_index == INDEX_WIDTH'(index);

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {request.address, request.index, request.tag, request.id};
    end

    assign read_entries[index] = value;

    always_ff @(posedge clk) begin
      if (write_here) begin
        due[index] <= due_start[request.index];
        ahead[index] <= write_count;
      end else begin
        if (due[index] != '0) begin
          due[index] <= due[index] - 1'b1;
        end
        if (popped && ahead[index] != '0) begin
          ahead[index] <= ahead[index] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    read_head = '0;
    read_due = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_head = read_head | (read_entries[index] & {READ_BITS{read_read_index == INDEX_WIDTH'(index)}});
      read_due = read_due | (due[index] & {DUE_BITS{read_read_index == INDEX_WIDTH'(index)}});
    end
    head_ahead = head_count > COUNT_BITS'(popped) ? head_count - COUNT_BITS'(popped) : '0;
  end

  // The address and older-write count of the oldest request are kept in registers, loaded with
  // those of the entry behind it on a pop, so that the same-word check below does not wait for
  // the selection by the read index. The head entry is written only into an empty queue.
  logic [INDEX_WIDTH-1:0] following_index;
  logic [WORD_ADDRESS_BITS-1:0] following_address;
  logic [COUNT_BITS-1:0] following_count;
  logic head_written;
  logic following_written;
  logic [WORD_ADDRESS_BITS-1:0] head_address;

  assign following_index = next_of(read_read_index);
  assign head_written = request_valid && read_write_index == read_read_index;
  assign following_written = request_valid && read_write_index == following_index;

  always_comb begin
    following_address = '0;
    following_count = '0;
    for (int index = 0; index < DEPTH; index++) begin
      following_address = following_address | (read_entries[index][READ_BITS-1 -: WORD_ADDRESS_BITS] & {WORD_ADDRESS_BITS{following_index == INDEX_WIDTH'(index)}});
      following_count = following_count | (ahead[index] & {COUNT_BITS{following_index == INDEX_WIDTH'(index)}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop) begin
      head_address <= following_written ? request.address : following_address;
      head_count <= following_written ? write_count
                    : following_count > COUNT_BITS'(popped) ? following_count - COUNT_BITS'(popped) : '0;
    end else begin
      head_address <= head_written ? request.address : head_address;
      head_count <= head_written ? write_count : head_ahead;
    end
  end

  assign read_valid = read_count != '0;
  assign read_address = head_address;
  assign {read_lane, read_tag, read_id} = read_head[READ_BITS-WORD_ADDRESS_BITS-1:0];

  // store data for the same word among the entries older than the oldest request
  logic [DEPTH-1:0] older_linear;
  logic [DEPTH-1:0] older;
  logic [DEPTH-1:0] same_word;

  always_comb begin
    for (int distance = 0; distance < DEPTH; distance++) begin
      older_linear[distance] = COUNT_BITS'(distance) < head_ahead;
    end
    older = (older_linear << oldest_write_index) | (older_linear >> (DEPTH - int'(oldest_write_index)));
    for (int index = 0; index < DEPTH; index++) begin
      same_word[index] = write_entries[index][ID_BITS + ELEMENT_BITS +: WORD_ADDRESS_BITS] == read_address;
    end
  end

  assign read_blocked = |(older & same_word);

  // no store data queued before the oldest request, so none may pass it
  assign read_oldest = read_valid && head_ahead == '0;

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

  overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(read_count) + 32'(write_count) + 32'(written) + 32'(request_valid) - 32'(read_pop) - 32'(write_pop) <= DEPTH));
  read_underflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(read_pop && read_count == '0)));
  write_underflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(write_pop && write_count == '0)));
  blocked_pop : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(read_pop && read_blocked)));

endmodule
