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

  logic [LANES-1:0] own_slot;
  logic [LANES-1:0] outward_reach;

  always_comb begin
    for (int destination = 0; destination < LANES; destination++) begin
      logic [2:0] other;
      other = 3'(destination);
      own_slot[destination] = slice_id == other;
      outward_reach[destination] = slice_id[2] == other[2] && rank_of(other) > rank_of(slice_id);
    end
  end

  // hold of an element for each destination, so that every remote path takes as many hops as the
  // longest one: four address-ring hops to slice 0 or 7 and eight data-ring hops across to the other
  localparam int LONGEST_PATH = 12;
  localparam int HOLD_BITS = 4;

  logic [LANES-1:0][HOLD_BITS-1:0] hold;

  always_comb begin
    for (int destination = 0; destination < LANES; destination++) begin
      logic [2:0] other;
      int source_rank;
      int destination_rank;
      int reach;
      int hops;
      other = 3'(destination);
      source_rank = int'(rank_of(slice_id));
      destination_rank = int'(rank_of(other));
      reach = source_rank + 1;
      if (slice_id[2] != other[2]) begin
        hops = source_rank + 2 + destination_rank;
      end else if (destination_rank > source_rank) begin
        hops = destination_rank - source_rank;
      end else begin
        hops = source_rank - destination_rank;
      end
      hold[destination] = own_slot[destination] ? '0 : HOLD_BITS'(LONGEST_PATH - reach - hops);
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

  // elements leaving for another slice
  dring_slot_t response;
  logic [INDEX_BITS-1:0] response_lane;
  logic [LANES-1:0] response_destination;
  logic response_local;
  logic response_outward;
  logic response_delivered;
  dring_slot_t response_out;
  dring_slot_t response_in;
  dring_slot_t response_own;
  dring_slot_t store;
  logic [INDEX_BITS-1:0] store_bank;
  logic [LANES-1:0] store_destination;
  logic store_local;
  logic store_outward;
  logic store_delivered;
  dring_slot_t store_out;
  dring_slot_t store_in;
  dring_slot_t store_own;

  assign response_destination = LANES'(1) << response_lane;
  assign response_local = own_slot[response_lane];
  assign response_outward = outward_reach[response_lane];

  always_comb begin
    response_out = response;
    response_in = response;
    response_own = response;
    response_out.valid = response.valid && response_outward;
    response_in.valid = response.valid && !response_outward && !response_local;
    response_own.valid = response.valid && response_local;
  end

  assign store_destination = LANES'(1) << store_bank;
  assign store_local = own_slot[store_bank];
  assign store_outward = outward_reach[store_bank];

  always_comb begin
    store_out = store;
    store_in = store;
    store_own = store;
    store_out.valid = store.valid && store_outward;
    store_in.valid = store.valid && !store_outward && !store_local;
    store_own.valid = store.valid && store_local;
  end

  // data ring stops
  dring_slot_t outward_arrival;
  dring_slot_t inward_arrival;
  logic outward_taken;
  logic inward_taken;
  logic local_taken;
  logic outward_bounced;
  logic inward_bounced;
  logic response_inserted_out;
  logic response_inserted_in;
  logic store_inserted_out;
  logic store_inserted_in;

  vlsu_data_stop u_outward_stop (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .own_slot             (own_slot),
    .ring_in              (dring_outward_in),
    .ring_out             (dring_outward_out),
    .arrival              (outward_arrival),
    .load_taken           (outward_taken),
    .bounced              (outward_bounced),
    .response             (response_out),
    .response_destination (response_destination),
    .response_inserted    (response_inserted_out),
    .store                (store_out),
    .store_destination    (store_destination),
    .store_inserted       (store_inserted_out)
  );

  vlsu_data_stop u_inward_stop (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .own_slot             (own_slot),
    .ring_in              (dring_inward_in),
    .ring_out             (dring_inward_out),
    .arrival              (inward_arrival),
    .load_taken           (inward_taken),
    .bounced              (inward_bounced),
    .response             (response_in),
    .response_destination (response_destination),
    .response_inserted    (response_inserted_in),
    .store                (store_in),
    .store_destination    (store_destination),
    .store_inserted       (store_inserted_in)
  );

  assign response_delivered = response_inserted_out || response_inserted_in || local_taken;
  assign store_delivered = store_inserted_out || store_inserted_in || store_own.valid;

  // bank side
  logic head_valid;
  logic head_write;
  logic [WORD_ADDRESS_BITS-1:0] head_address;
  logic [ID_BITS-1:0] head_id;
  logic [ELEMENT_BITS-1:0] head_data;
  logic [INDEX_BITS-1:0] head_lane;
  logic [TAG_BITS-1:0] head_tag;
  logic head_pop;
  logic ack;
  logic [ID_BITS-1:0] ack_id;
  logic ecc_corrected;
  logic ecc_uncorrectable;

  vlsu_bank_queue #(
    .HOLD_BITS (HOLD_BITS)
  ) u_bank_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .request       (request),
    .outward_store (outward_arrival),
    .inward_store  (inward_arrival),
    .local_store   (store_own),
    .hold          (hold),
    .pop           (head_pop),
    .head_valid    (head_valid),
    .head_write    (head_write),
    .head_address  (head_address),
    .head_id       (head_id),
    .head_data     (head_data),
    .head_lane     (head_lane),
    .head_tag      (head_tag)
  );

  vlsu_bank_port u_bank_port (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .correct_enable     (configuration.correct_enable),
    .head_valid         (head_valid),
    .head_write         (head_write),
    .head_address       (head_address),
    .head_id            (head_id),
    .head_data          (head_data),
    .head_lane          (head_lane),
    .head_tag           (head_tag),
    .head_pop           (head_pop),
    .bank_req_valid     (bank_req_valid),
    .bank_req_ready     (bank_req_ready),
    .bank_req_write     (bank_req_write),
    .bank_req_addr      (bank_req_addr),
    .bank_req_data      (bank_req_data),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_data      (bank_rsp_data),
    .ack                (ack),
    .ack_id             (ack_id),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .response           (response),
    .response_lane      (response_lane),
    .response_delivered (response_delivered)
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
    .local_arrival   (response_own),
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

  vlsu_store_path #(
    .HOLD_BITS (HOLD_BITS)
  ) u_store_path (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ready_enable     (reset_stage[0]),
    .lane_store_valid (lane_store_valid),
    .lane_store_ready (lane_store_ready),
    .lane_store_data  (lane_store_data),
    .command          (request),
    .hold             (hold),
    .stored           (stored),
    .command_credit   (command_credit),
    .store            (store),
    .store_bank       (store_bank),
    .store_delivered  (store_delivered)
  );

  // status field
  vlsu_slice_status u_status (
    .clk               (clk),
    .reset_n           (reset_n),
    .wait_limit        (configuration.wait_limit),
    .loaded            (loaded),
    .loaded_id         (loaded_id),
    .stored            (stored),
    .bank_credit       (head_pop),
    .command_credit    (command_credit),
    .ack               (ack),
    .ack_id            (ack_id),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .bounced           (outward_bounced || inward_bounced),
    .response_blocked  (response.valid && !response_local && !response_delivered),
    .store_blocked     (store.valid && !store_local && !store_delivered),
    .status            (status)
  );

endmodule
