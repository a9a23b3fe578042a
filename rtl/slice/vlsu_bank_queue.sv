module vlsu_bank_queue
  import vlsu_pkg::*;
#(
  parameter int HOLD_BITS = 4
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // writers, in queue order within a cycle
  input  aring_slot_t                  request,
  input  dring_slot_t                  outward_store,
  input  dring_slot_t                  inward_store,
  input  dring_slot_t                  local_store,

  // cycles that a load request for each lane waits in the queue beyond the first
  input  logic [LANES-1:0][HOLD_BITS-1:0] hold,

  input  logic                         pop,
  output logic                         head_valid,
  output logic                         head_write,
  output logic [WORD_ADDRESS_BITS-1:0] head_address,
  output logic [ID_BITS-1:0]           head_id,
  output logic [ELEMENT_BITS-1:0]      head_data,
  output logic [INDEX_BITS-1:0]        head_lane,
  output logic [TAG_BITS-1:0]          head_tag
);

  localparam int PORTS = 4;
  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int ENTRY_BITS = 1 + WORD_ADDRESS_BITS + ID_BITS + ELEMENT_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // built from shifts rather than a variable part-select, so that no value of the amount reads
  // past the end of a vector
  localparam int AMOUNT_BITS = $clog2(PORTS + 1);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input logic [AMOUNT_BITS-1:0] amount);
    return (pointer << amount) | (pointer >> (DEPTH - int'(amount)));
  endfunction

  logic [PORTS-1:0] write_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0] write_entry;
  logic [PORTS-1:0][DEPTH-1:0] position;
  logic [DEPTH-1:0] write_pointer;
  logic [PORTS-1:0] filled;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] written;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0] head;

  // a load request keeps its lane and tag where store data goes
  assign write_valid[0] = request.valid && request.kind == ARING_LOAD;
  assign write_entry[0] = {1'b0, request.address, request.id, ELEMENT_BITS'({request.index, request.tag})};
  assign write_valid[1] = outward_store.valid && outward_store.kind == DRING_STORE;
  assign write_entry[1] = {1'b1, outward_store.field, outward_store.id, outward_store.data};
  assign write_valid[2] = inward_store.valid && inward_store.kind == DRING_STORE;
  assign write_entry[2] = {1'b1, inward_store.field, inward_store.id, inward_store.data};
  assign write_valid[3] = local_store.valid;
  assign write_entry[3] = {1'b1, local_store.field, local_store.id, local_store.data};

  // writers fill consecutive entries from the write pointer
  always_comb begin
    written = '0;
    for (int port = 0; port < PORTS; port++) begin
      position[port] = rotate(write_pointer, AMOUNT_BITS'(written));
      written = written + COUNT_BITS'(write_valid[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      write_pointer <= rotate(write_pointer, AMOUNT_BITS'(written));
      read_pointer <= pop ? rotate(read_pointer, AMOUNT_BITS'(1)) : read_pointer;
      count <= count + written - COUNT_BITS'(pop);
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

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [PORTS-1:0] select;
    logic [ENTRY_BITS-1:0] next;
    logic [ENTRY_BITS-1:0] value;
    logic entry_clk;

    always_comb begin
      next = '0;
      for (int port = 0; port < PORTS; port++) begin
        select[port] = write_valid[port] && position[port][index];
        next = next | (write_entry[port] & {ENTRY_BITS{select[port]}});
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

    assign entries[index] = value;
  end

  // cycles since each entry was written, saturating. The write only marks the entry fresh, and
  // the count starts from that flag, to keep the count off the paths from the ring inputs.
  logic [DEPTH-1:0] fresh;
  logic [DEPTH-1:0][HOLD_BITS-1:0] age;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (!reset_n) begin
        fresh[index] <= 1'b0;
        age[index] <= '0;
      end else begin
        fresh[index] <= load[index];
        if (fresh[index]) begin
          age[index] <= HOLD_BITS'(1);
        end else if (age[index] != '1) begin
          age[index] <= age[index] + 1'b1;
        end
      end
    end
  end

  // head
  logic [HOLD_BITS-1:0] head_age;
  logic head_held;

  always_comb begin
    head = '0;
    head_age = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entries[index] & {ENTRY_BITS{read_pointer[index]}});
      head_age = head_age | (age[index] & {HOLD_BITS{read_pointer[index] && !fresh[index]}});
    end
  end

  // a load request stays at the head until its hold has run out, store data is never held
  assign head_held = !head_write && head_age < hold[head_lane];
  assign head_valid = count != '0 && !head_held;
  assign {head_write, head_address, head_id, head_data} = head;
  assign head_lane = head_data[TAG_BITS +: INDEX_BITS];
  assign head_tag = head_data[TAG_BITS-1:0];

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

  overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(count) + 32'(written) - 32'(pop) <= DEPTH));
  underflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(pop && count == '0)));

endmodule
