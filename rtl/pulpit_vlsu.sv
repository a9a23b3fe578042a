module pulpit_vlsu
  import vlsu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   reg_clk,
  input  logic                                   reg_rst_n,
  input  logic                                   scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]             scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]             scan_out,

  // sequencer link
  input  logic                                   seq_valid,
  output logic                                   seq_ready,
  input  logic                                   seq_store,
  input  logic [ID_BITS-1:0]                     seq_id,
  input  logic [31:0]                            seq_base,
  input  logic [31:0]                            seq_stride,
  input  logic [LAST_INDEX_BITS-1:0]             seq_last_index,
  output logic [IDS-1:0]                         seq_done,
  output logic [LANES-1:0]                       seq_load_delivered,
  output logic [LANES-1:0]                       seq_store_accepted,

  // register port
  input  logic                                   reg_req,
  output logic                                   reg_ack,
  input  logic                                   reg_write,
  input  logic [3:0]                             reg_addr,
  input  logic [31:0]                            reg_wdata,
  output logic [31:0]                            reg_rdata,

  // lane ports, slice k at [k*W +: W]
  output logic [LANES-1:0]                       lane_load_valid,
  input  logic [LANES-1:0]                       lane_load_ready,
  output logic [LANES*ELEMENT_BITS-1:0]          lane_load_data,
  output logic [LANES-1:0]                       lane_load_error,
  input  logic [LANES-1:0]                       lane_store_valid,
  output logic [LANES-1:0]                       lane_store_ready,
  input  logic [LANES*ELEMENT_BITS-1:0]          lane_store_data,

  // bank ports
  output logic [LANES-1:0]                       bank_req_valid,
  input  logic [LANES-1:0]                       bank_req_ready,
  output logic [LANES-1:0]                       bank_req_write,
  output logic [LANES*WORD_ADDRESS_BITS-1:0]     bank_req_addr,
  output logic [LANES*CODE_BITS-1:0]             bank_req_data,
  input  logic [LANES-1:0]                       bank_rsp_valid,
  input  logic [LANES*CODE_BITS-1:0]             bank_rsp_data
);

  // reset synchronizers
  logic core_rst_n;
  logic register_rst_n;

  vlsu_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  vlsu_sync #(
    .STAGES (3)
  ) u_register_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (register_rst_n)
  );

  // the spine's chains are stitched after placement
  assign scan_out[LANES*SLICE_SCAN_CHAINS +: SPINE_SCAN_CHAINS] = '0;

  // slice status from both halves
  slice_status_t [HALF_SLICES-1:0]      west_status;
  slice_status_t [HALF_SLICES-1:0]      east_status;
  slice_status_t [LANES-1:0]            status;
  logic [LANES-1:0]                     loaded;
  logic [LANES-1:0][ID_BITS-1:0]        loaded_id;
  logic [LANES-1:0]                     stored;
  logic [LANES-1:0]                     bank_credit;
  logic [LANES-1:0]                     command_credit;
  logic [LANES-1:0]                     ack;
  logic [LANES-1:0][ID_BITS-1:0]        ack_id;
  logic [LANES-1:0]                     ecc_corrected;
  logic [LANES-1:0]                     ecc_uncorrectable;
  logic [LANES-1:0]                     bounced;
  logic [LANES-1:0]                     waiting;

  assign status = {east_status, west_status};

  always_comb begin
    for (int slice = 0; slice < LANES; slice++) begin
      loaded[slice] = status[slice].loaded;
      loaded_id[slice] = status[slice].loaded_id;
      stored[slice] = status[slice].stored;
      bank_credit[slice] = status[slice].bank_credit;
      command_credit[slice] = status[slice].command_credit;
      ack[slice] = status[slice].ack;
      ack_id[slice] = status[slice].ack_id;
      ecc_corrected[slice] = status[slice].ecc_corrected;
      ecc_uncorrectable[slice] = status[slice].ecc_uncorrectable;
      bounced[slice] = status[slice].bounced;
      waiting[slice] = status[slice].waiting;
    end
  end

  // operation queue
  logic [IDS-1:0]                  id_active;
  logic [IDS-1:0]                  release_id;
  logic [IDS-1:0]                  queued_ids;
  logic                            queue_empty;
  logic                            head_take;
  logic                            head_store;
  logic [ID_BITS-1:0]              head_id;
  logic [ELEMENT_ADDRESS_BITS-1:0] head_base;
  logic [ELEMENT_ADDRESS_BITS-1:0] head_stride;
  logic [LAST_INDEX_BITS-1:0]      head_last_index;
  logic [ELEMENT_ADDRESS_BITS+LAST_INDEX_BITS+1:0] head_far;
  logic                            range_ready;

  vlsu_operation_queue u_operation_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_store        (seq_store),
    .seq_id           (seq_id),
    .seq_base         (seq_base),
    .seq_stride       (seq_stride),
    .seq_last_index   (seq_last_index),
    .id_active        (id_active),
    .range_ready      (range_ready),
    .head_take        (head_take),
    .head_store       (head_store),
    .head_id          (head_id),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_last_index  (head_last_index),
    .head_far         (head_far),
    .queued_ids       (queued_ids),
    .empty            (queue_empty)
  );

  // range
  logic                            hazard_clear;
  logic                            issue_ready;
  logic                            range_take;
  logic                            range_store;
  logic [ID_BITS-1:0]              range_id;
  logic [ELEMENT_ADDRESS_BITS-1:0] range_base;
  logic [ELEMENT_ADDRESS_BITS-1:0] range_stride;
  logic [LAST_INDEX_BITS-1:0]      range_last_index;
  logic [ELEMENT_ADDRESS_BITS-1:0] range_low;
  logic [ELEMENT_ADDRESS_BITS-1:0] range_high;
  logic                            range_whole;

  vlsu_range_unit u_range_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_take        (head_take),
    .head_store       (head_store),
    .head_id          (head_id),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_last_index  (head_last_index),
    .head_far         (head_far),
    .range_ready      (range_ready),
    .hazard_clear     (hazard_clear),
    .issue_ready      (issue_ready),
    .range_take       (range_take),
    .range_store      (range_store),
    .range_id         (range_id),
    .range_base       (range_base),
    .range_stride     (range_stride),
    .range_last_index (range_last_index),
    .range_low        (range_low),
    .range_high       (range_high),
    .range_whole      (range_whole)
  );

  // hazard check
  vlsu_hazard_table u_hazard_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .range_take   (range_take),
    .range_store  (range_store),
    .range_id     (range_id),
    .range_low    (range_low),
    .range_high   (range_high),
    .range_whole  (range_whole),
    .hazard_clear (hazard_clear),
    .release_id   (release_id)
  );

  // address generation and issue
  logic [LANES-1:0][ELEMENT_ADDRESS_BITS-1:0] element_address;
  logic                                       advance;
  aring_slot_t [LANES-1:0]                    request;
  logic [LANES-1:0]                           request_enable;

  vlsu_address_generator u_address_generator (
    .clk             (clk),
    .scan_en         (scan_en),
    .load            (range_take),
    .load_base       (range_base),
    .load_stride     (range_stride),
    .advance         (advance),
    .element_address (element_address)
  );

  vlsu_issue_control u_issue_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .load            (range_take),
    .load_store      (range_store),
    .load_id         (range_id),
    .load_last_index (range_last_index),
    .issue_ready     (issue_ready),
    .element_address (element_address),
    .advance         (advance),
    .loaded          (loaded),
    .stored          (stored),
    .bank_credit     (bank_credit),
    .command_credit  (command_credit),
    .waiting         (waiting),
    .request         (request),
    .request_enable  (request_enable)
  );

  // completion
  vlsu_completion u_completion (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start              (head_take),
    .start_store        (head_store),
    .start_id           (head_id),
    .start_last_index   (head_last_index),
    .id_active          (id_active),
    .release_id         (release_id),
    .loaded             (loaded),
    .loaded_id          (loaded_id),
    .stored             (stored),
    .ack                (ack),
    .ack_id             (ack_id),
    .seq_done           (seq_done),
    .seq_load_delivered (seq_load_delivered),
    .seq_store_accepted (seq_store_accepted)
  );

  // registers
  logic          access_request;
  logic          access_write;
  logic [3:0]    access_address;
  slice_config_t access_control;
  logic          access_acknowledge;
  logic [31:0]   access_read_data;
  slice_config_t slice_config;

  vlsu_register_port u_register_port (
    .reg_clk        (reg_clk),
    .rst_n          (register_rst_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .request        (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_control (access_control),
    .acknowledge    (access_acknowledge),
    .read_data      (access_read_data)
  );

  vlsu_register_unit u_register_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_control    (access_control),
    .acknowledge       (access_acknowledge),
    .read_data         (access_read_data),
    .busy              (id_active | queued_ids),
    .idle              (queue_empty && id_active == '0),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .bounced           (bounced),
    .waiting           (waiting),
    .slice_config      (slice_config)
  );

  // ring wiring, by slice
  logic [ARING_OUTWARD_BITS-1:0] east_aring_outward;
  logic [ARING_OUTWARD_BITS-1:0] west_aring_outward;
  logic [DRING_BITS-1:0]         east_dring_out;
  logic [DRING_BITS-1:0]         west_dring_out;
  logic [ARING_OUTWARD_BITS-1:0] aring_outward_out [1:6];
  logic [ARING_INWARD_BITS-1:0]  aring_inward_out [LANES];
  logic [DRING_BITS-1:0]         dring_outward_out [LANES];
  logic [DRING_BITS-1:0]         dring_inward_out [LANES];

  // spine stops
  // each stop carries both address-ring legs of one half, and on the data
  // ring spine_east takes the west inward leg into slice 4 and spine_west
  // the east inward leg into slice 3
  vlsu_spine_stop u_spine_east (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request[LANES-1:HALF_SLICES]),
    .request_enable    (request_enable[LANES-1:HALF_SLICES]),
    .slice_config      (slice_config),
    .aring_outward_out (east_aring_outward),
    .aring_inward_in   (aring_inward_out[4]),
    .status            (east_status),
    .dring_in          (dring_inward_out[3]),
    .dring_out         (east_dring_out)
  );

  vlsu_spine_stop u_spine_west (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request[HALF_SLICES-1:0]),
    .request_enable    (request_enable[HALF_SLICES-1:0]),
    .slice_config      (slice_config),
    .aring_outward_out (west_aring_outward),
    .aring_inward_in   (aring_inward_out[3]),
    .status            (west_status),
    .dring_in          (dring_inward_out[4]),
    .dring_out         (west_dring_out)
  );

  // slices, west to east, with the data-ring turns at slices 0 and 7
  vlsu_slice u_slice_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd0),
    .lane_load_valid   (lane_load_valid[0]),
    .lane_load_ready   (lane_load_ready[0]),
    .lane_load_data    (lane_load_data[0*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[0]),
    .lane_store_valid  (lane_store_valid[0]),
    .lane_store_ready  (lane_store_ready[0]),
    .lane_store_data   (lane_store_data[0*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[0]),
    .bank_req_ready    (bank_req_ready[0]),
    .bank_req_write    (bank_req_write[0]),
    .bank_req_addr     (bank_req_addr[0*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[0*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[0]),
    .bank_rsp_data     (bank_rsp_data[0*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (aring_outward_out[1]),
    .aring_outward_out (),
    .aring_inward_in   ('0),
    .aring_inward_out  (aring_inward_out[0]),
    .dring_outward_in  (dring_outward_out[1]),
    .dring_outward_out (dring_outward_out[0]),
    .dring_inward_in   (dring_outward_out[0]),
    .dring_inward_out  (dring_inward_out[0])
  );

  vlsu_slice u_slice_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd1),
    .lane_load_valid   (lane_load_valid[1]),
    .lane_load_ready   (lane_load_ready[1]),
    .lane_load_data    (lane_load_data[1*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[1]),
    .lane_store_valid  (lane_store_valid[1]),
    .lane_store_ready  (lane_store_ready[1]),
    .lane_store_data   (lane_store_data[1*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[1]),
    .bank_req_ready    (bank_req_ready[1]),
    .bank_req_write    (bank_req_write[1]),
    .bank_req_addr     (bank_req_addr[1*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[1*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[1]),
    .bank_rsp_data     (bank_rsp_data[1*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (aring_outward_out[2]),
    .aring_outward_out (aring_outward_out[1]),
    .aring_inward_in   (aring_inward_out[0]),
    .aring_inward_out  (aring_inward_out[1]),
    .dring_outward_in  (dring_outward_out[2]),
    .dring_outward_out (dring_outward_out[1]),
    .dring_inward_in   (dring_inward_out[0]),
    .dring_inward_out  (dring_inward_out[1])
  );

  vlsu_slice u_slice_2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd2),
    .lane_load_valid   (lane_load_valid[2]),
    .lane_load_ready   (lane_load_ready[2]),
    .lane_load_data    (lane_load_data[2*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[2]),
    .lane_store_valid  (lane_store_valid[2]),
    .lane_store_ready  (lane_store_ready[2]),
    .lane_store_data   (lane_store_data[2*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[2]),
    .bank_req_ready    (bank_req_ready[2]),
    .bank_req_write    (bank_req_write[2]),
    .bank_req_addr     (bank_req_addr[2*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[2*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[2]),
    .bank_rsp_data     (bank_rsp_data[2*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (aring_outward_out[3]),
    .aring_outward_out (aring_outward_out[2]),
    .aring_inward_in   (aring_inward_out[1]),
    .aring_inward_out  (aring_inward_out[2]),
    .dring_outward_in  (dring_outward_out[3]),
    .dring_outward_out (dring_outward_out[2]),
    .dring_inward_in   (dring_inward_out[1]),
    .dring_inward_out  (dring_inward_out[2])
  );

  vlsu_slice u_slice_3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd3),
    .lane_load_valid   (lane_load_valid[3]),
    .lane_load_ready   (lane_load_ready[3]),
    .lane_load_data    (lane_load_data[3*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[3]),
    .lane_store_valid  (lane_store_valid[3]),
    .lane_store_ready  (lane_store_ready[3]),
    .lane_store_data   (lane_store_data[3*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[3]),
    .bank_req_ready    (bank_req_ready[3]),
    .bank_req_write    (bank_req_write[3]),
    .bank_req_addr     (bank_req_addr[3*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[3*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[3]),
    .bank_rsp_data     (bank_rsp_data[3*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (west_aring_outward),
    .aring_outward_out (aring_outward_out[3]),
    .aring_inward_in   (aring_inward_out[2]),
    .aring_inward_out  (aring_inward_out[3]),
    .dring_outward_in  (west_dring_out),
    .dring_outward_out (dring_outward_out[3]),
    .dring_inward_in   (dring_inward_out[2]),
    .dring_inward_out  (dring_inward_out[3])
  );

  vlsu_slice u_slice_4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd4),
    .lane_load_valid   (lane_load_valid[4]),
    .lane_load_ready   (lane_load_ready[4]),
    .lane_load_data    (lane_load_data[4*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[4]),
    .lane_store_valid  (lane_store_valid[4]),
    .lane_store_ready  (lane_store_ready[4]),
    .lane_store_data   (lane_store_data[4*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[4]),
    .bank_req_ready    (bank_req_ready[4]),
    .bank_req_write    (bank_req_write[4]),
    .bank_req_addr     (bank_req_addr[4*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[4*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[4]),
    .bank_rsp_data     (bank_rsp_data[4*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (east_aring_outward),
    .aring_outward_out (aring_outward_out[4]),
    .aring_inward_in   (aring_inward_out[5]),
    .aring_inward_out  (aring_inward_out[4]),
    .dring_outward_in  (east_dring_out),
    .dring_outward_out (dring_outward_out[4]),
    .dring_inward_in   (dring_inward_out[5]),
    .dring_inward_out  (dring_inward_out[4])
  );

  vlsu_slice u_slice_5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd5),
    .lane_load_valid   (lane_load_valid[5]),
    .lane_load_ready   (lane_load_ready[5]),
    .lane_load_data    (lane_load_data[5*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[5]),
    .lane_store_valid  (lane_store_valid[5]),
    .lane_store_ready  (lane_store_ready[5]),
    .lane_store_data   (lane_store_data[5*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[5]),
    .bank_req_ready    (bank_req_ready[5]),
    .bank_req_write    (bank_req_write[5]),
    .bank_req_addr     (bank_req_addr[5*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[5*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[5]),
    .bank_rsp_data     (bank_rsp_data[5*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (aring_outward_out[4]),
    .aring_outward_out (aring_outward_out[5]),
    .aring_inward_in   (aring_inward_out[6]),
    .aring_inward_out  (aring_inward_out[5]),
    .dring_outward_in  (dring_outward_out[4]),
    .dring_outward_out (dring_outward_out[5]),
    .dring_inward_in   (dring_inward_out[6]),
    .dring_inward_out  (dring_inward_out[5])
  );

  vlsu_slice u_slice_6 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd6),
    .lane_load_valid   (lane_load_valid[6]),
    .lane_load_ready   (lane_load_ready[6]),
    .lane_load_data    (lane_load_data[6*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[6]),
    .lane_store_valid  (lane_store_valid[6]),
    .lane_store_ready  (lane_store_ready[6]),
    .lane_store_data   (lane_store_data[6*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[6]),
    .bank_req_ready    (bank_req_ready[6]),
    .bank_req_write    (bank_req_write[6]),
    .bank_req_addr     (bank_req_addr[6*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[6*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[6]),
    .bank_rsp_data     (bank_rsp_data[6*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (aring_outward_out[5]),
    .aring_outward_out (aring_outward_out[6]),
    .aring_inward_in   (aring_inward_out[7]),
    .aring_inward_out  (aring_inward_out[6]),
    .dring_outward_in  (dring_outward_out[5]),
    .dring_outward_out (dring_outward_out[6]),
    .dring_inward_in   (dring_inward_out[7]),
    .dring_inward_out  (dring_inward_out[6])
  );

  vlsu_slice u_slice_7 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .slice_id          (3'd7),
    .lane_load_valid   (lane_load_valid[7]),
    .lane_load_ready   (lane_load_ready[7]),
    .lane_load_data    (lane_load_data[7*ELEMENT_BITS +: ELEMENT_BITS]),
    .lane_load_error   (lane_load_error[7]),
    .lane_store_valid  (lane_store_valid[7]),
    .lane_store_ready  (lane_store_ready[7]),
    .lane_store_data   (lane_store_data[7*ELEMENT_BITS +: ELEMENT_BITS]),
    .bank_req_valid    (bank_req_valid[7]),
    .bank_req_ready    (bank_req_ready[7]),
    .bank_req_write    (bank_req_write[7]),
    .bank_req_addr     (bank_req_addr[7*WORD_ADDRESS_BITS +: WORD_ADDRESS_BITS]),
    .bank_req_data     (bank_req_data[7*CODE_BITS +: CODE_BITS]),
    .bank_rsp_valid    (bank_rsp_valid[7]),
    .bank_rsp_data     (bank_rsp_data[7*CODE_BITS +: CODE_BITS]),
    .aring_outward_in  (aring_outward_out[6]),
    .aring_outward_out (),
    .aring_inward_in   ('0),
    .aring_inward_out  (aring_inward_out[7]),
    .dring_outward_in  (dring_outward_out[6]),
    .dring_outward_out (dring_outward_out[7]),
    .dring_inward_in   (dring_outward_out[7]),
    .dring_inward_out  (dring_inward_out[7])
  );

endmodule
