module vlsu_slice
  import vlsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,
  input  logic [2:0]                    slice_id,

  // lane port
  output logic                          lane_load_valid,
  input  logic                          lane_load_ready,
  output logic [ELEMENT_BITS-1:0]       lane_load_data,
  output logic                          lane_load_error,
  input  logic                          lane_store_valid,
  output logic                          lane_store_ready,
  input  logic [ELEMENT_BITS-1:0]       lane_store_data,

  // bank port
  output logic                          bank_req_valid,
  input  logic                          bank_req_ready,
  output logic                          bank_req_write,
  output logic [WORD_ADDRESS_BITS-1:0]  bank_req_addr,
  output logic [CODE_BITS-1:0]          bank_req_data,
  input  logic                          bank_rsp_valid,
  input  logic [CODE_BITS-1:0]          bank_rsp_data,

  // address ring: near edge takes the outward leg in and sends the inward leg out
  input  logic [ARING_OUTWARD_BITS-1:0] aring_outward_in,
  output logic [ARING_OUTWARD_BITS-1:0] aring_outward_out,
  input  logic [ARING_INWARD_BITS-1:0]  aring_inward_in,
  output logic [ARING_INWARD_BITS-1:0]  aring_inward_out,

  // data ring
  input  logic [DRING_BITS-1:0]         dring_outward_in,
  output logic [DRING_BITS-1:0]         dring_outward_out,
  input  logic [DRING_BITS-1:0]         dring_inward_in,
  output logic [DRING_BITS-1:0]         dring_inward_out
);

  // reset, registered twice before its fan-out
  logic [1:0] reset_stage;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
  end

  assign reset_n = reset_stage[1];

  assign scan_out = '0;

  // place on the rings: own slot, and the destinations that the outward leg reaches
  function automatic logic [1:0] rank_of(input logic [2:0] slice);
    return slice[2] ? slice[1:0] : ~slice[1:0];
  endfunction

  // The place and the holds below are decoded from the tie inputs into registers, so that the
  // decode is off the insertion paths. The ties are steady long before the reset ends.
  logic [LANES-1:0] own_slot;
  logic [LANES-1:0] outward_reach;

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < LANES; destination++) begin
      logic [2:0] other;
      other = 3'(destination);
      own_slot[destination] <= slice_id == other;
      outward_reach[destination] <= slice_id[2] == other[2] && rank_of(other) > rank_of(slice_id);
    end
  end

  // hold of an element for each destination, so that every path takes 16 + rank cycles from
  // issue to its destination; the due count starts at 6 + hold in the cycle after the write.
  // The local register counts as one hop.
  logic [LANES-1:0][DUE_BITS-1:0] due_start;

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < LANES; destination++) begin
      logic [2:0] other;
      int source_rank;
      int destination_rank;
      int hops;
      other = 3'(destination);
      source_rank = int'(rank_of(slice_id));
      destination_rank = int'(rank_of(other));
      if (slice_id == other) begin
        hops = 1;
      end else if (slice_id[2] != other[2]) begin
        hops = source_rank + 2 + destination_rank;
      end else if (destination_rank > source_rank) begin
        hops = destination_rank - source_rank;
      end else begin
        hops = source_rank - destination_rank;
      end
      due_start[destination] <= DUE_BITS'(6 + 8 + destination_rank - source_rank - hops);
    end
  end

  // address ring stop
  aring_slot_t request;
  slice_config_t configuration;
  slice_status_t status;

  vlsu_address_stop u_address_stop (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .own_slot      (slice_id[1:0]),
    .outward_in    (aring_outward_in),
    .outward_out   (aring_outward_out),
    .inward_in     (aring_inward_in),
    .inward_out    (aring_inward_out),
    .request       (request),
    .configuration (configuration),
    .status        (status)
  );

  // due words: load words first, the second for another destination than the first
  dring_slot_t load_first;
  dring_slot_t load_second;
  logic [INDEX_BITS-1:0] load_first_lane;
  logic [INDEX_BITS-1:0] load_second_lane;
  dring_slot_t store_first;
  dring_slot_t store_second;
  logic [INDEX_BITS-1:0] store_first_bank;
  logic [INDEX_BITS-1:0] store_second_bank;
  logic load_due_left;
  logic store_due_left;

  dring_slot_t first;
  dring_slot_t second;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;

  assign first = load_first.valid ? load_first : store_first;
  assign first_index = load_first.valid ? load_first_lane : store_first_bank;
  assign second = load_second.valid ? load_second : store_second;
  assign second_index = load_second.valid ? load_second_lane : store_second_bank;

  // the leg or local port that each word takes
  logic [LANES-1:0] first_destination;
  logic [LANES-1:0] second_destination;
  logic first_local;
  logic second_local;
  dring_slot_t first_out;
  dring_slot_t first_in;
  dring_slot_t second_out;
  dring_slot_t second_in;
  dring_slot_t local_word;
  dring_slot_t local_slot;
  dring_slot_t local_load;
  dring_slot_t local_store;
  logic local_free;

  assign first_destination = LANES'(1) << first_index;
  assign second_destination = LANES'(1) << second_index;
  assign first_local = own_slot[first_index];
  assign second_local = own_slot[second_index];

  always_comb begin
    first_out = first;
    first_in = first;
    second_out = second;
    second_in = second;
    first_out.valid = first.valid && outward_reach[first_index];
    first_in.valid = first.valid && !outward_reach[first_index] && !first_local;
    second_out.valid = second.valid && outward_reach[second_index];
    second_in.valid = second.valid && !outward_reach[second_index] && !second_local;
    local_word = (first.valid && first_local) ? first : second;
    local_word.valid = (first.valid && first_local) || (second.valid && second_local);
    local_load = local_slot;
    local_load.valid = local_slot.valid && local_slot.kind == DRING_LOAD;
    local_store = local_slot;
    local_store.valid = local_slot.valid && local_slot.kind == DRING_STORE;
  end

  // data ring stops
  dring_slot_t outward_arrival;
  dring_slot_t inward_arrival;
  logic outward_taken;
  logic inward_taken;
  logic local_taken;
  logic outward_bounced;
  logic inward_bounced;

  vlsu_data_stop u_outward_stop (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .own_slot           (own_slot),
    .ring_in            (dring_outward_in),
    .ring_out           (dring_outward_out),
    .arrival            (outward_arrival),
    .load_taken         (outward_taken),
    .bounced            (outward_bounced),
    .first              (first_out),
    .first_destination  (first_destination),
    .second             (second_out),
    .second_destination (second_destination)
  );

  vlsu_data_stop u_inward_stop (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .own_slot           (own_slot),
    .ring_in            (dring_inward_in),
    .ring_out           (dring_inward_out),
    .arrival            (inward_arrival),
    .load_taken         (inward_taken),
    .bounced            (inward_bounced),
    .first              (first_in),
    .first_destination  (first_destination),
    .second             (second_in),
    .second_destination (second_destination)
  );

  // local register: the own lane's or bank's word waits here a cycle, as on a ring hop, and a
  // load word that the landing buffer refuses stays
  logic [DRING_SLOT_BITS-2:0] local_payload;
  logic local_valid;

  assign local_free = !local_slot.valid || local_slot.kind == DRING_STORE || local_taken;

  always_ff @(posedge clk) begin
    local_valid <= reset_n && (local_word.valid || !local_free);
    if (local_word.valid && local_free) begin
      local_payload <= local_word[DRING_SLOT_BITS-1:1];
    end
  end

  assign local_slot = {local_payload, local_valid};

  // A word leaves when the slot of its destination is free on its leg, or the local register is.
  // The buffers read this from the ring inputs by their own destinations, so that the choice
  // between load and store words is off the path to their valid bits. The two offered words
  // never share a destination, so they never compete for a slot.
  logic [LANES-1:0] room;
  logic load_first_taken;
  logic load_second_taken;
  logic store_first_taken;
  logic store_second_taken;

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (outward_reach[slot]) begin
        room[slot] = !dring_outward_in[slot*DRING_SLOT_BITS];
      end else if (own_slot[slot]) begin
        room[slot] = local_free;
      end else begin
        room[slot] = !dring_inward_in[slot*DRING_SLOT_BITS];
      end
    end
  end

  assign load_first_taken = room[load_first_lane];
  assign load_second_taken = room[load_second_lane];
  assign store_first_taken = !load_first.valid && room[store_first_bank];
  assign store_second_taken = !load_second.valid && room[store_second_bank];

  // bank side
  logic read_valid;
  logic read_blocked;
  logic read_oldest;
  logic [WORD_ADDRESS_BITS-1:0] read_address;
  logic [INDEX_BITS-1:0] read_lane;
  logic [TAG_BITS-1:0] read_tag;
  logic [ID_BITS-1:0] read_id;
  logic [DUE_BITS-1:0] read_due;
  logic read_pop;
  logic write_valid;
  logic [WORD_ADDRESS_BITS-1:0] write_address;
  logic [ID_BITS-1:0] write_id;
  logic [ELEMENT_BITS-1:0] write_data;
  logic write_pop;
  logic [2:0] store_written;
  logic [2:0][ID_BITS-1:0] store_written_id;
  logic ecc_corrected;
  logic ecc_uncorrectable;

  vlsu_bank_queue u_bank_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .due_start     (due_start),
    .request       (request),
    .outward_store (outward_arrival),
    .inward_store  (inward_arrival),
    .local_store   (local_store),
    .read_valid    (read_valid),
    .read_blocked  (read_blocked),
    .read_oldest   (read_oldest),
    .read_address  (read_address),
    .read_lane     (read_lane),
    .read_tag      (read_tag),
    .read_id       (read_id),
    .read_due      (read_due),
    .read_pop      (read_pop),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_id      (write_id),
    .write_data    (write_data),
    .write_pop     (write_pop),
    .stored        (store_written),
    .stored_id     (store_written_id)
  );

  vlsu_bank_port u_bank_port (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .correct_enable    (configuration.correct_enable),
    .own_slot          (own_slot),
    .read_valid        (read_valid),
    .read_blocked      (read_blocked),
    .read_oldest       (read_oldest),
    .read_address      (read_address),
    .read_lane         (read_lane),
    .read_tag          (read_tag),
    .read_id           (read_id),
    .read_due          (read_due),
    .read_pop          (read_pop),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_id          (write_id),
    .write_data        (write_data),
    .write_pop         (write_pop),
    .bank_req_valid    (bank_req_valid),
    .bank_req_ready    (bank_req_ready),
    .bank_req_write    (bank_req_write),
    .bank_req_addr     (bank_req_addr),
    .bank_req_data     (bank_req_data),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_data     (bank_rsp_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .exclude_valid     (1'b0),
    .exclude           ('0),
    .first             (load_first),
    .first_lane        (load_first_lane),
    .first_taken       (load_first_taken),
    .second            (load_second),
    .second_lane       (load_second_lane),
    .second_taken      (load_second_taken),
    .due_left          (load_due_left)
  );

  // lane side, loads
  logic landing_valid;
  logic [ELEMENT_BITS-1:0] landing_data;
  logic [TAG_BITS-1:0] landing_tag;
  logic landing_error;
  logic [ID_BITS-1:0] landing_id;
  logic second_valid;
  logic [ELEMENT_BITS-1:0] second_data;
  logic [TAG_BITS-1:0] second_tag;
  logic second_error;
  logic [ID_BITS-1:0] second_id;
  logic drain_second;
  logic loaded;
  logic [ID_BITS-1:0] loaded_id;

  vlsu_landing_buffer u_landing_buffer (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .outward_arrival (outward_arrival),
    .inward_arrival  (inward_arrival),
    .local_arrival   (local_load),
    .outward_taken   (outward_taken),
    .inward_taken    (inward_taken),
    .local_taken     (local_taken),
    .head_valid      (landing_valid),
    .head_data       (landing_data),
    .head_tag        (landing_tag),
    .head_error      (landing_error),
    .head_id         (landing_id),
    .second_valid    (second_valid),
    .second_data     (second_data),
    .second_tag      (second_tag),
    .second_error    (second_error),
    .second_id       (second_id),
    .drain_second    (drain_second)
  );

  vlsu_load_return u_load_return (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .head_valid      (landing_valid),
    .head_data       (landing_data),
    .head_tag        (landing_tag),
    .head_error      (landing_error),
    .head_id         (landing_id),
    .second_valid    (second_valid),
    .second_data     (second_data),
    .second_tag      (second_tag),
    .second_error    (second_error),
    .second_id       (second_id),
    .drain_second    (drain_second),
    .lane_load_valid (lane_load_valid),
    .lane_load_ready (lane_load_ready),
    .lane_load_data  (lane_load_data),
    .lane_load_error (lane_load_error),
    .loaded          (loaded),
    .loaded_id       (loaded_id)
  );

  // lane side, stores
  logic stored;
  logic command_credit;

  vlsu_store_path u_store_path (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ready_enable     (reset_stage[0]),
    .own_slot         (own_slot),
    .lane_store_valid (lane_store_valid),
    .lane_store_ready (lane_store_ready),
    .lane_store_data  (lane_store_data),
    .command          (request),
    .due_start        (due_start),
    .stored           (stored),
    .command_credit   (command_credit),
    .exclude_valid    (load_first.valid),
    .exclude          (load_first_lane),
    .first            (store_first),
    .first_bank       (store_first_bank),
    .first_taken      (store_first_taken),
    .second           (store_second),
    .second_bank      (store_second_bank),
    .second_taken     (store_second_taken),
    .due_left         (store_due_left)
  );

  // status field
  vlsu_slice_status u_status (
    .clk               (clk),
    .reset_n           (reset_n),
    .wait_limit        (configuration.wait_limit),
    .loaded            (loaded),
    .loaded_id         (loaded_id),
    .stored            (stored),
    .bank_credit       (read_pop || write_pop),
    .command_credit    (command_credit),
    .store_written     (store_written),
    .store_written_id  (store_written_id),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .bounced           (outward_bounced || inward_bounced),
    .due_left          (load_due_left || store_due_left),
    .status            (status)
  );

  distinct_destinations : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) (!(first.valid && second.valid && first_index == second_index)));

endmodule
