module vlsu_load_return
  import vlsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // landing buffer head, taken every cycle, and the entry behind it
  input  logic                    head_valid,
  input  logic [ELEMENT_BITS-1:0] head_data,
  input  logic [TAG_BITS-1:0]     head_tag,
  input  logic                    head_error,
  input  logic [ID_BITS-1:0]      head_id,
  input  logic                    second_valid,
  input  logic [ELEMENT_BITS-1:0] second_data,
  input  logic [TAG_BITS-1:0]     second_tag,
  input  logic                    second_error,
  input  logic [ID_BITS-1:0]      second_id,
  output logic                    drain_second,

  // lane port
  output logic                    lane_load_valid,
  input  logic                    lane_load_ready,
  output logic [ELEMENT_BITS-1:0] lane_load_data,
  output logic                    lane_load_error,

  output logic                    loaded,
  output logic [ID_BITS-1:0]      loaded_id
);

  localparam int ENTRIES = OUTSTANDING_GROUPS;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int BANK_ENTRIES = 8;
  localparam int BANKS = (ENTRIES + BANK_ENTRIES - 1) / BANK_ENTRIES;
  localparam int OUTPUT_DEPTH = 3;
  localparam int PAYLOAD_BITS = ELEMENT_BITS + ID_BITS;

  function automatic logic [TAG_BITS-1:0] next_tag_of(input logic [TAG_BITS-1:0] tag);
    return (tag == TAG_BITS'(TAG_MODULUS - 1)) ? '0 : tag + 1'b1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_index_of(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_of(input logic [TAG_BITS-1:0] tag);
    return (tag >= TAG_BITS'(ENTRIES)) ? INDEX_WIDTH'(tag - TAG_BITS'(ENTRIES)) : INDEX_WIDTH'(tag);
  endfunction

  // next tag to deliver and the one after it
  logic [TAG_BITS-1:0] expected_tag;
  logic [TAG_BITS-1:0] following_tag;
  logic [INDEX_WIDTH-1:0] expected_index;
  logic [INDEX_WIDTH-1:0] following_index;

  logic [OUTPUT_DEPTH-1:0] output_valid;
  logic read_pending;
  logic straight;
  logic parked;
  logic [INDEX_WIDTH-1:0] parked_index;
  logic [TAG_BITS-1:0] read_tag;
  logic [INDEX_WIDTH-1:0] read_index;
  logic expected_ready;
  logic following_ready;
  logic read;
  logic [ENTRIES-1:0] arrival;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0][ID_BITS-1:0] entry_id;
  logic [ELEMENT_BITS-1:0] skew_data;
  logic read_error;
  logic [ID_BITS-1:0] read_id;

  // the next element goes straight to the lane port when nothing older is on its way. It may be
  // the head or the entry behind it, and the other one then goes to the skew buffer in the same
  // cycle: a lane that receives on two paths at a change of rotation otherwise gets its elements
  // at half rate while the landing buffer drains them in arrival order.
  logic path_free;
  logic head_straight;
  logic second_straight;
  logic second_parked;
  logic [ELEMENT_BITS-1:0] straight_data;
  logic straight_error;
  logic [ID_BITS-1:0] straight_id;
  logic [ELEMENT_BITS-1:0] parked_data;
  logic [TAG_BITS-1:0] parked_tag;
  logic parked_error;
  logic [ID_BITS-1:0] parked_id;

  assign path_free = !read_pending && !output_valid[OUTPUT_DEPTH-1];
  assign head_straight = head_valid && head_tag == expected_tag && path_free;
  assign second_straight = second_valid && second_tag == expected_tag && path_free;
  assign straight = head_straight || second_straight;

  // an element right behind a straight one stays, as it goes straight in the next cycle
  assign second_parked = head_straight && second_valid && second_tag != following_tag;
  assign parked = (head_valid && !head_straight) || second_parked;
  assign drain_second = second_straight || second_parked;

  assign straight_data = head_straight ? head_data : second_data;
  assign straight_error = head_straight ? head_error : second_error;
  assign straight_id = head_straight ? head_id : second_id;
  assign parked_data = head_straight ? second_data : head_data;
  assign parked_tag = head_straight ? second_tag : head_tag;
  assign parked_error = head_straight ? second_error : head_error;
  assign parked_id = head_straight ? second_id : head_id;
  assign parked_index = index_of(parked_tag);

  // the table is read through copies padded with zeros to every value of its index, because an
  // index register can hold values past the last entry even though it never does
  localparam int INDEX_VALUES = 2 ** INDEX_WIDTH;

  logic [INDEX_VALUES-1:0] arrival_read;
  logic [INDEX_VALUES-1:0] error_read;
  logic [INDEX_VALUES-1:0][ID_BITS-1:0] id_read;

  assign arrival_read = INDEX_VALUES'(arrival);
  assign error_read = INDEX_VALUES'(entry_error);
  assign id_read = (INDEX_VALUES * ID_BITS)'(entry_id);

  // skew buffer read of the next tag, or of the one after a straight element; both are looked up
  // ahead so that the straight decision only picks one of them
  assign expected_ready = arrival_read[expected_index] && (read_pending ? !output_valid[OUTPUT_DEPTH-2] : !output_valid[OUTPUT_DEPTH-1]);
  assign following_ready = arrival_read[following_index] && !output_valid[OUTPUT_DEPTH-2];
  assign read = straight ? following_ready : expected_ready;
  assign read_tag = straight ? following_tag : expected_tag;
  assign read_index = straight ? following_index : expected_index;

  // pointers advance by the straight element and the read, the read deciding last
  logic [TAG_BITS-1:0] third_tag;
  logic [TAG_BITS-1:0] fourth_tag;
  logic [INDEX_WIDTH-1:0] third_index;
  logic [INDEX_WIDTH-1:0] fourth_index;

  assign third_tag = next_tag_of(following_tag);
  assign fourth_tag = next_tag_of(third_tag);
  assign third_index = next_index_of(following_index);
  assign fourth_index = next_index_of(third_index);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected_tag <= '0;
      following_tag <= TAG_BITS'(1);
      expected_index <= '0;
      following_index <= INDEX_WIDTH'(1);
    end else if (read) begin
      expected_tag <= straight ? third_tag : following_tag;
      following_tag <= straight ? fourth_tag : third_tag;
      expected_index <= straight ? third_index : following_index;
      following_index <= straight ? fourth_index : third_index;
    end else if (straight) begin
      expected_tag <= following_tag;
      following_tag <= third_tag;
      expected_index <= following_index;
      following_index <= third_index;
    end
  end

  // The entry that a parked element fills is decoded for the head and for the entry behind it
  // before the straight decision, which then only picks one of the two.
  logic [INDEX_WIDTH-1:0] head_index;
  logic [INDEX_WIDTH-1:0] second_index;
  logic [ENTRIES-1:0] park;

  assign head_index = index_of(head_tag);
  assign second_index = index_of(second_tag);

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      logic head_park;
      logic second_park;
      head_park = head_valid && head_index == INDEX_WIDTH'(index);
      second_park = second_valid && second_tag != following_tag && second_index == INDEX_WIDTH'(index);
      park[index] = head_straight ? second_park : head_park;
    end
  end

  // group table
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (!reset_n) begin
        arrival[index] <= 1'b0;
      end else if (park[index]) begin
        arrival[index] <= 1'b1;
      end else if (read && read_index == INDEX_WIDTH'(index)) begin
        arrival[index] <= 1'b0;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_table_bank
    localparam int FIRST = bank * BANK_ENTRIES;
    localparam int SIZE = (FIRST + BANK_ENTRIES < ENTRIES) ? BANK_ENTRIES : ENTRIES - FIRST;
    logic bank_clk;
    logic [SIZE-1:0] bank_error;
    logic [SIZE-1:0][ID_BITS-1:0] bank_id;

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|park[FIRST +: SIZE]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int index = 0; index < SIZE; index++) begin
        if (park[FIRST + index]) begin
          bank_error[index] <= parked_error;
          bank_id[index] <= parked_id;
        end
      end
    end

    assign entry_error[FIRST +: SIZE] = bank_error;
    assign entry_id[FIRST +: SIZE] = bank_id;
  end

  always_ff @(posedge clk) begin
    read_pending <= reset_n && read;
    read_error <= straight ? error_read[following_index] : error_read[expected_index];
    read_id <= straight ? id_read[following_index] : id_read[expected_index];
  end

  // skew buffer, addressed by lane tag
  vlsu_sram_128x64 u_skew_buffer (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_tag),
    .read_data     (skew_data),
    .write_enable  (parked),
    .write_address (parked_tag),
    .write_data    (parked_data)
  );

  // lane port register and two entries behind it
  logic dequeue;
  logic incoming_valid;
  logic [PAYLOAD_BITS-1:0] incoming;
  logic incoming_error;
  logic [OUTPUT_DEPTH-1:0] shifted_valid;
  logic [OUTPUT_DEPTH-1:0] write_here;
  logic [OUTPUT_DEPTH-1:0] output_error;
  logic [OUTPUT_DEPTH-1:0][PAYLOAD_BITS-1:0] output_payload;

  // the port closes as soon as the slice enters reset, a cycle before the valid bits clear
  assign lane_load_valid = output_valid[0] && reset_n;
  assign dequeue = lane_load_valid && lane_load_ready;
  assign {lane_load_data, loaded_id} = output_payload[0];
  assign lane_load_error = output_error[0];
  assign loaded = dequeue;

  assign incoming_valid = read_pending || straight;
  assign incoming = read_pending ? {skew_data, read_id} : {straight_data, straight_id};
  assign incoming_error = read_pending ? read_error : straight_error;

  assign shifted_valid = dequeue ? {1'b0, output_valid[OUTPUT_DEPTH-1:1]} : output_valid;

  always_comb begin
    for (int index = 0; index < OUTPUT_DEPTH; index++) begin
      write_here[index] = incoming_valid && !shifted_valid[index] && (index == 0 || shifted_valid[index - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= '0;
      output_error <= '0;
    end else begin
      output_valid <= shifted_valid | write_here;
      for (int index = 0; index < OUTPUT_DEPTH; index++) begin
        if (write_here[index]) begin
          output_error[index] <= incoming_error;
        end else if (dequeue && index < OUTPUT_DEPTH - 1) begin
          output_error[index] <= output_error[index + 1];
        end
      end
    end
  end

  for (genvar index = 0; index < OUTPUT_DEPTH; index++) begin : g_output
    logic shift;
    logic [PAYLOAD_BITS-1:0] behind;
    logic [PAYLOAD_BITS-1:0] value;
    logic entry_clk;

    if (index < OUTPUT_DEPTH - 1) begin : g_inner
      assign shift = dequeue && output_valid[index + 1];
      assign behind = output_payload[index + 1];
    end else begin : g_last
      assign shift = 1'b0;
      assign behind = incoming;
    end

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here[index] || shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_here[index] ? incoming : behind;
    end

    assign output_payload[index] = value;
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

  double_arrival : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(parked && arrival_read[parked_index])));
  tag_range : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(head_valid && head_tag >= TAG_BITS'(TAG_MODULUS))));
  skew_same_address : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) reset_seen |-> (!(parked && read && parked_tag == read_tag)));

endmodule
