module vlsu_issue_control
  import vlsu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       load,
  input  logic                                       load_store,
  input  logic [ID_BITS-1:0]                         load_id,
  input  logic [LAST_INDEX_BITS-1:0]                 load_last_index,
  output logic                                       issue_ready,

  input  logic [LANES-1:0][ELEMENT_ADDRESS_BITS-1:0] element_address,
  output logic                                       advance,

  input  logic [LANES-1:0]                           loaded,
  input  logic [LANES-1:0]                           stored,
  input  logic [LANES-1:0]                           bank_credit,
  input  logic [LANES-1:0]                           command_credit,
  input  logic [LANES-1:0]                           waiting,

  output aring_slot_t [LANES-1:0]                    request,
  output logic [LANES-1:0]                           request_enable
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

  localparam int GROUP_BITS = LAST_INDEX_BITS - INDEX_BITS;
  localparam int SKEW_BITS = $clog2(OUTSTANDING_GROUPS + 1);
  localparam int BANK_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int COMMAND_BITS = $clog2(COMMAND_QUEUE_DEPTH + 1);
  localparam int DATA_BITS = $clog2(STORE_BUFFER_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(STORE_BUFFER_DEPTH);

  // current operation
  logic                  active;
  logic                  store;
  logic [ID_BITS-1:0]    id;
  logic [GROUP_BITS-1:0] groups_left;
  logic [LANES-1:0]      last_mask;
  logic [LANES-1:0]      pending;
  logic [LANES-1:0]      load_mask;
  logic                  pause;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load_mask[lane] = INDEX_BITS'(lane) <= load_last_index[INDEX_BITS-1:0];
    end
  end

  // credits
  // lane_open and bank_open are kept in flops from the next counter values,
  // so that the credit check starts the issue cycle from a register
  logic [SKEW_BITS-1:0]    skew_count [LANES];
  logic [BANK_BITS-1:0]    bank_count [LANES];
  logic [COMMAND_BITS-1:0] command_count [LANES];
  logic [DATA_BITS-1:0]    data_count [LANES];
  logic [TAG_BITS-1:0]     lane_tag [LANES];
  logic [POINTER_BITS-1:0] store_pointer [LANES];
  logic [LANES-1:0]        lane_open;
  logic [LANES-1:0]        bank_open;

  // element selection
  // each bank takes at most one element a cycle, the lowest pending one, so
  // elements that meet on a bank leave in element order and a bank credit is
  // never taken twice in a cycle
  logic [INDEX_BITS-1:0]       bank [LANES];
  logic [LANES-1:0][LANES-1:0] bank_match;
  logic [LANES-1:0]            candidate;
  logic [LANES-1:0]            go;
  logic [LANES-1:0]            remaining;
  logic [LANES-1:0]            bank_take;
  logic                        group_done;
  logic                        operation_done;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank[lane] = element_address[lane][INDEX_BITS-1:0];
    end
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank_match[slot][lane] = bank[lane] == INDEX_BITS'(slot);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = pending[lane];
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (pending[earlier] && bank[earlier] == bank[lane]) begin
          candidate[lane] = 1'b0;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      go[lane] = !pause && candidate[lane] && lane_open[lane] && bank_open[bank[lane]];
    end
    for (int slot = 0; slot < LANES; slot++) begin
      bank_take[slot] = |(go & bank_match[slot]);
    end
  end

  assign remaining = pending & ~go;
  assign group_done = active && remaining == '0;
  assign operation_done = group_done && groups_left == '0;
  assign advance = group_done && groups_left != '0;
  assign issue_ready = !active || operation_done;

  // operation and group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= '0;
      pause <= 1'b0;
    end else begin
      pause <= |waiting;
      if (load) begin
        active <= 1'b1;
        pending <= load_last_index[LAST_INDEX_BITS-1:INDEX_BITS] == '0 ? load_mask : '1;
      end else if (operation_done) begin
        active <= 1'b0;
        pending <= '0;
      end else if (advance) begin
        pending <= groups_left == GROUP_BITS'(1) ? last_mask : '1;
      end else begin
        pending <= remaining;
      end
    end
  end

  logic store_next;

  assign store_next = load ? load_store : store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
    end else begin
      store <= store_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      id <= load_id;
      groups_left <= load_last_index[LAST_INDEX_BITS-1:INDEX_BITS];
      last_mask <= load_mask;
    end else if (advance) begin
      groups_left <= groups_left - 1'b1;
    end
  end

  // credit counters, lane tags and store-buffer pointers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                    skew_take;
    logic                    store_take;
    logic [SKEW_BITS-1:0]    skew_next;
    logic [BANK_BITS-1:0]    bank_next;
    logic [COMMAND_BITS-1:0] command_next;
    logic [DATA_BITS-1:0]    data_next;

    assign skew_take = go[lane] && !store;
    assign store_take = go[lane] && store;

    always_comb begin
      skew_next = skew_count[lane];
      if (loaded[lane] && !skew_take) begin
        skew_next = skew_count[lane] + 1'b1;
      end else if (skew_take && !loaded[lane]) begin
        skew_next = skew_count[lane] - 1'b1;
      end
      bank_next = bank_count[lane];
      if (bank_credit[lane] && !bank_take[lane]) begin
        bank_next = bank_count[lane] + 1'b1;
      end else if (bank_take[lane] && !bank_credit[lane]) begin
        bank_next = bank_count[lane] - 1'b1;
      end
      command_next = command_count[lane];
      if (command_credit[lane] && !store_take) begin
        command_next = command_count[lane] + 1'b1;
      end else if (store_take && !command_credit[lane]) begin
        command_next = command_count[lane] - 1'b1;
      end
      data_next = data_count[lane];
      if (stored[lane] && !store_take) begin
        data_next = data_count[lane] + 1'b1;
      end else if (store_take && !stored[lane]) begin
        data_next = data_count[lane] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skew_count[lane] <= SKEW_BITS'(OUTSTANDING_GROUPS);
        bank_count[lane] <= BANK_BITS'(BANK_QUEUE_DEPTH);
        command_count[lane] <= COMMAND_BITS'(COMMAND_QUEUE_DEPTH);
        data_count[lane] <= '0;
        lane_open[lane] <= 1'b1;
        bank_open[lane] <= 1'b1;
        lane_tag[lane] <= '0;
        store_pointer[lane] <= '0;
      end else begin
        skew_count[lane] <= skew_next;
        bank_count[lane] <= bank_next;
        command_count[lane] <= command_next;
        data_count[lane] <= data_next;
        lane_open[lane] <= store_next ? command_next != '0 && data_next != '0 : skew_next != '0;
        bank_open[lane] <= bank_next != '0;
        if (skew_take) begin
          lane_tag[lane] <= lane_tag[lane] == TAG_BITS'(TAG_MODULUS - 1) ? '0 : lane_tag[lane] + 1'b1;
        end
        if (store_take) begin
          store_pointer[lane] <= store_pointer[lane] + 1'b1;
        end
      end
    end

    // checks
    skew_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(loaded[lane] && !skew_take && skew_count[lane] == SKEW_BITS'(OUTSTANDING_GROUPS)));
    bank_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(bank_credit[lane] && !bank_take[lane] && bank_count[lane] == BANK_BITS'(BANK_QUEUE_DEPTH)));
    command_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(command_credit[lane] && !store_take && command_count[lane] == COMMAND_BITS'(COMMAND_QUEUE_DEPTH)));
    data_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(stored[lane] && !store_take && data_count[lane] == DATA_BITS'(STORE_BUFFER_DEPTH)));
    skew_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(skew_take && skew_count[lane] == '0));
    bank_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(bank_take[lane] && bank_count[lane] == '0));
    store_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(store_take && (command_count[lane] == '0 || data_count[lane] == '0)));
  end

  // address-ring requests, slot k for slice k
  // a load goes to the slot of its bank and a store command to the slot of
  // its lane, both through one and-or, so that the element sums meet a
  // single level of choice on their way to the spine stops
  logic [LANES-1:0]             select [LANES];
  logic [WORD_ADDRESS_BITS-1:0] request_address [LANES];
  logic [INDEX_BITS-1:0]        load_lane [LANES];
  logic [TAG_BITS-1:0]          load_tag [LANES];

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      select[slot] = store ? LANES'(1) << slot : candidate & bank_match[slot];
      request_address[slot] = '0;
      load_lane[slot] = '0;
      load_tag[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        request_address[slot] = request_address[slot] | ({WORD_ADDRESS_BITS{select[slot][lane]}} & element_address[lane][ELEMENT_ADDRESS_BITS-1:INDEX_BITS]);
        load_lane[slot] = load_lane[slot] | ({INDEX_BITS{select[slot][lane]}} & INDEX_BITS'(lane));
        load_tag[slot] = load_tag[slot] | ({TAG_BITS{select[slot][lane]}} & lane_tag[lane]);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      request[slot].valid = store ? go[slot] : bank_take[slot];
      request[slot].kind = store ? ARING_STORE : ARING_LOAD;
      request[slot].address = request_address[slot];
      request[slot].index = store ? bank[slot] : load_lane[slot];
      request[slot].tag = store ? TAG_BITS'(store_pointer[slot]) : load_tag[slot];
      request[slot].id = id;
      request_enable[slot] = store ? pending[slot] : |select[slot];
    end
  end

  // checks
  logic [LANES-1:0] open_expected;
  logic [LANES-1:0] bank_expected;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      open_expected[lane] = store ? command_count[lane] != '0 && data_count[lane] != '0 : skew_count[lane] != '0;
      bank_expected[lane] = bank_count[lane] != '0;
    end
  end

  open_flags: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> lane_open == open_expected && bank_open == bank_expected);
  pending_without_operation: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> active == (pending != '0));
  load_while_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(load && !issue_ready));

endmodule
