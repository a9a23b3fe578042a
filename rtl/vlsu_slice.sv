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
