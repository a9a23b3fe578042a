module vlsu_operation_queue
  import vlsu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            seq_valid,
  output logic                            seq_ready,
  input  logic                            seq_store,
  input  logic [ID_BITS-1:0]              seq_id,
  input  logic [31:0]                     seq_base,
  input  logic [31:0]                     seq_stride,
  input  logic [LAST_INDEX_BITS-1:0]      seq_last_index,

  input  logic [IDS-1:0]                  id_active,
  input  logic                            range_ready,
  output logic                            head_take,
  output logic                            head_store,
  output logic [ID_BITS-1:0]              head_id,
  output logic [ELEMENT_ADDRESS_BITS-1:0] head_base,
  output logic [ELEMENT_ADDRESS_BITS-1:0] head_stride,
  output logic [LAST_INDEX_BITS-1:0]      head_last_index,
  output logic [ELEMENT_ADDRESS_BITS+LAST_INDEX_BITS+1:0] head_far,

  output logic [IDS-1:0]                  queued_ids,
  output logic                            empty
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

  localparam int POINTER_BITS = $clog2(OPERATION_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(OPERATION_QUEUE_DEPTH + 1);

  // offer register
  // the link arrives late in the cycle, so every input goes straight into a
  // flop and the handshake is resolved a cycle later from offer_seen and
  // ready_seen
  logic                            offer_seen;
  logic                            ready_seen;
  logic                            offer_clk;
  logic                            offer_store;
  logic [ID_BITS-1:0]              offer_id;
  logic [ELEMENT_ADDRESS_BITS-1:0] offer_base;
  logic [ELEMENT_ADDRESS_BITS-1:0] offer_stride;
  logic [LAST_INDEX_BITS-1:0]      offer_last_index;
  logic                            accepted;

  vlsu_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (seq_valid),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_store <= seq_store;
    offer_id <= seq_id;
    offer_base <= seq_base[31:3];
    offer_stride <= seq_stride[31:3];
    offer_last_index <= seq_last_index;
  end

  always_ff @(posedge clk) begin
    offer_seen <= seq_valid;
    ready_seen <= seq_ready;
  end

  assign accepted = offer_seen && ready_seen;

  // word of the last element, base + stride * last_index, formed from the
  // offer register in one sum so that the range stage only compares it
  localparam int FAR_BITS = ELEMENT_ADDRESS_BITS + LAST_INDEX_BITS + 2;

  logic [FAR_BITS-1:0] offer_far;

  assign offer_far = $signed({1'b0, offer_base}) + $signed(offer_stride) * $signed({1'b0, offer_last_index});

  // entries
  localparam int ENTRY_BITS = 1 + ID_BITS + 2 * ELEMENT_ADDRESS_BITS + LAST_INDEX_BITS + FAR_BITS;

  logic [ENTRY_BITS-1:0]            offer;
  logic [ENTRY_BITS-1:0]            entry [OPERATION_QUEUE_DEPTH];
  logic [OPERATION_QUEUE_DEPTH-1:0] entry_valid;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [COUNT_BITS-1:0]            stored;

  assign offer = {offer_store, offer_id, offer_base, offer_stride, offer_last_index, offer_far};

  // an accepted offer is written at the write pointer even when it leaves at
  // once, which keeps the late head_take out of the gate enables
  for (genvar index = 0; index < OPERATION_QUEUE_DEPTH; index++) begin : g_entry
    logic                    entry_clk;
    logic [ENTRY_BITS-1:0]   content;
    logic [POINTER_BITS-1:0] age;

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted && write_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      content <= offer;
    end

    assign entry[index] = content;
    assign age = POINTER_BITS'(index) - read_pointer;
    assign entry_valid[index] = COUNT_BITS'(age) < stored;
  end

  // head
  // the head choice is kept one-hot in flops, the last bit for the offer
  // register, so that the range stage starts from a plain and-or
  logic [OPERATION_QUEUE_DEPTH:0] head_select;
  logic [ENTRY_BITS-1:0]          head;
  logic                           head_valid;
  logic                           stored_any;
  logic                           bypass;
  logic                           push;
  logic                           pop;
  logic [POINTER_BITS-1:0]        read_pointer_next;
  logic [COUNT_BITS-1:0]          stored_next;

  always_comb begin
    head = head_select[OPERATION_QUEUE_DEPTH] ? offer : '0;
    for (int index = 0; index < OPERATION_QUEUE_DEPTH; index++) begin
      head = head | (head_select[index] ? entry[index] : '0);
    end
  end

  assign {head_store, head_id, head_base, head_stride, head_last_index, head_far} = head;
  assign stored_any = !head_select[OPERATION_QUEUE_DEPTH];
  assign head_valid = stored_any || accepted;

  // an operation waits at the head while its id is still in use
  assign head_take = head_valid && !id_active[head_id] && range_ready;

  assign bypass = head_take && !stored_any;
  assign push = accepted && !bypass;
  assign pop = head_take && stored_any;
  assign read_pointer_next = pop ? read_pointer + 1'b1 : read_pointer;
  assign stored_next = stored + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_select <= '0;
      head_select[OPERATION_QUEUE_DEPTH] <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= read_pointer_next;
      stored <= stored_next;
      for (int index = 0; index < OPERATION_QUEUE_DEPTH; index++) begin
        head_select[index] <= stored_next != '0 && read_pointer_next == POINTER_BITS'(index);
      end
      head_select[OPERATION_QUEUE_DEPTH] <= stored_next == '0;
    end
  end

  // sequencer ready
  // the slices register the core reset twice more, so ready waits two cycles
  // after the spine leaves reset
  logic [1:0] released;
  logic       room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  assign room = stored + COUNT_BITS'(accepted) < COUNT_BITS'(OPERATION_QUEUE_DEPTH);
  assign seq_ready = rst_n && released[1] && room;

  // status
  always_comb begin
    queued_ids = '0;
    for (int index = 0; index < OPERATION_QUEUE_DEPTH; index++) begin
      if (entry_valid[index]) begin
        queued_ids[entry[index][ENTRY_BITS-2 -: ID_BITS]] = 1'b1;
      end
    end
    if (accepted) begin
      queued_ids[offer_id] = 1'b1;
    end
  end

  assign empty = !head_valid;

  // checks
  head_choice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> head_select != '0 && (head_select & (head_select - 1'b1)) == '0 && stored_any == (stored != '0));
  stored_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !(accepted && stored == COUNT_BITS'(OPERATION_QUEUE_DEPTH)));

endmodule
