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

  output logic [IDS-1:0]                  queued_ids,
  output logic                            empty
);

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

  // entries
  localparam int ENTRY_BITS = 1 + ID_BITS + 2 * ELEMENT_ADDRESS_BITS + LAST_INDEX_BITS;

  logic [ENTRY_BITS-1:0]            offer;
  logic [ENTRY_BITS-1:0]            entry [OPERATION_QUEUE_DEPTH];
  logic [OPERATION_QUEUE_DEPTH-1:0] entry_valid;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [COUNT_BITS-1:0]            stored;

  assign offer = {offer_store, offer_id, offer_base, offer_stride, offer_last_index};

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
  logic stored_any;
  logic head_valid;
  logic bypass;
  logic push;
  logic pop;

  assign stored_any = stored != '0;
  assign head_valid = stored_any || accepted;
  assign {head_store, head_id, head_base, head_stride, head_last_index} = stored_any ? entry[read_pointer] : offer;

  // an operation waits at the head while its id is still in use
  assign head_take = head_valid && !id_active[head_id] && range_ready;

  assign bypass = head_take && !stored_any;
  assign push = accepted && !bypass;
  assign pop = head_take && stored_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        stored <= stored + 1'b1;
      end else if (pop && !push) begin
        stored <= stored - 1'b1;
      end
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
  stored_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(accepted && stored == COUNT_BITS'(OPERATION_QUEUE_DEPTH)));

endmodule
