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
