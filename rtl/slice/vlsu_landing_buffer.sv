module vlsu_landing_buffer
  import vlsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // writers: both ring legs and the own bank
  input  dring_slot_t             outward_arrival,
  input  dring_slot_t             inward_arrival,
  input  dring_slot_t             local_arrival,
  output logic                    outward_taken,
  output logic                    inward_taken,
  output logic                    local_taken,

  // the head drains every cycle, and the entry behind it with it when the load return asks
  output logic                    head_valid,
  output logic [ELEMENT_BITS-1:0] head_data,
  output logic [TAG_BITS-1:0]     head_tag,
  output logic                    head_error,
  output logic [ID_BITS-1:0]      head_id,
  output logic                    second_valid,
  output logic [ELEMENT_BITS-1:0] second_data,
  output logic [TAG_BITS-1:0]     second_tag,
  output logic                    second_error,
  output logic [ID_BITS-1:0]      second_id,
  input  logic                    drain_second
);

  localparam int DEPTH = LANDING_BUFFER_DEPTH;
  localparam int PORTS = 3;
  localparam int ENTRY_BITS = ELEMENT_BITS + 1 + TAG_BITS + ID_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROOM_BITS = $clog2(DEPTH + 2);

  // built from shifts rather than a variable part-select, so that no value of the amount reads
  // past the end of a vector
  localparam int AMOUNT_BITS = $clog2(PORTS + 1);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input logic [AMOUNT_BITS-1:0] amount);
    return (pointer << amount) | (pointer >> (DEPTH - int'(amount)));
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_of(input dring_slot_t slot);
    return {slot.data, slot.field[FIELD_ERROR_BIT], slot.field[FIELD_TAG_LSB +: TAG_BITS], slot.id};
  endfunction

  logic outward_valid;
  logic inward_valid;
  logic local_valid;
  logic [COUNT_BITS-1:0] count;
  logic [ROOM_BITS-1:0] room;
  logic room_one;
  logic room_two;
  logic room_three;
  logic [COUNT_BITS-1:0] drained;
  logic outward_behind;
  logic inward_behind;
  logic [PORTS-1:0] write_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0] write_entry;
  logic [PORTS-1:0][DEPTH-1:0] position;
  logic [COUNT_BITS-1:0] written;
  logic [DEPTH-1:0] write_pointer;
  logic arriving;
  logic [PORTS-1:0] free_ahead;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] second;

  assign outward_valid = outward_arrival.valid && outward_arrival.kind == DRING_LOAD;
  assign inward_valid = inward_arrival.valid && inward_arrival.kind == DRING_LOAD;
  assign local_valid = local_arrival.valid;

  // room counts the entry that drains this cycle
  assign room = ROOM_BITS'(DEPTH) - ROOM_BITS'(count) + ROOM_BITS'(head_valid);

  // bounced elements first, then ring elements, then the own bank
  assign outward_behind = inward_valid && inward_arrival.bounce && !outward_arrival.bounce;
  assign inward_behind = outward_valid && (outward_arrival.bounce || !inward_arrival.bounce);
  // the room is compared before the ring's arrivals come in, which then only pick a result
  assign room_one = room > ROOM_BITS'(0);
  assign room_two = room > ROOM_BITS'(1);
  assign room_three = room > ROOM_BITS'(2);

  assign outward_taken = outward_valid && (outward_behind ? room_two : room_one);
  assign inward_taken = inward_valid && (inward_behind ? room_two : room_one);
  assign local_taken = local_valid && (outward_valid && inward_valid ? room_three
                                       : outward_valid || inward_valid ? room_two : room_one);

  assign write_valid = {local_taken, inward_taken, outward_taken};
  assign write_entry = {entry_of(local_arrival), entry_of(inward_arrival), entry_of(outward_arrival)};

  always_comb begin
    written = '0;
    for (int port = 0; port < PORTS; port++) begin
      position[port] = rotate(write_pointer, AMOUNT_BITS'(written));
      written = written + COUNT_BITS'(write_valid[port]);
    end
  end

  // the sums with every number of writes are formed ahead, and the written count picks one
  logic [PORTS:0][COUNT_BITS-1:0] drained_plus;

  assign drained = count - COUNT_BITS'(head_valid) - COUNT_BITS'(drain_second);

  always_comb begin
    for (int amount = 0; amount <= PORTS; amount++) begin
      drained_plus[amount] = drained + COUNT_BITS'(amount);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      write_pointer <= rotate(write_pointer, AMOUNT_BITS'(written));
      read_pointer <= rotate(read_pointer, AMOUNT_BITS'(head_valid) + AMOUNT_BITS'(drain_second));
      count <= drained_plus[AMOUNT_BITS'(written)];
    end
  end

  // The gates open for every free entry that an arrival of this cycle could fill, whether it is
  // written or not, so that their enables do not wait for the taken flags. An entry left unwritten
  // is free and takes a cleared value.
  assign arriving = outward_arrival.valid || inward_arrival.valid || local_arrival.valid;
  assign free_ahead = {room_three, room_two, room_one};

  always_comb begin
    load = '0;
    for (int port = 0; port < PORTS; port++) begin
      load = load | (rotate(write_pointer, AMOUNT_BITS'(port)) & {DEPTH{free_ahead[port] && arriving}});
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

  // head and the entry behind it
  always_comb begin
    head = '0;
    second = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entries[index] & {ENTRY_BITS{read_pointer[index]}});
      second = second | (entries[index] & {ENTRY_BITS{read_pointer[(index + DEPTH - 1) % DEPTH]}});
    end
  end

  assign head_valid = count != '0;
  assign second_valid = count > COUNT_BITS'(1);
  assign {head_data, head_error, head_tag, head_id} = head;
  assign {second_data, second_error, second_tag, second_id} = second;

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

  second_without_head : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(drain_second && !second_valid)));
  overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (32'(count) + 32'(written) - 32'(head_valid) - 32'(drain_second) <= DEPTH));

endmodule
