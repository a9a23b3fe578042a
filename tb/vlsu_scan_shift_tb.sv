`timescale 1ns / 1ps

module vlsu_scan_shift_tb;

  localparam int CHAINS = 24;

  logic clk = 0;
  logic rst_n;
  logic scan_en;
  logic shifting;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [2:0] slice_id = 3'd5;

  logic bank_req_ready;
  logic bank_rsp_valid;
  logic [71:0] bank_rsp_data;
  logic lane_load_ready;
  logic lane_store_valid;
  logic [63:0] lane_store_data;
  logic [51:0] aring_inward_in;
  logic [164:0] aring_outward_in;
  logic [759:0] dring_inward_in;
  logic [759:0] dring_outward_in;

  logic bank_req_valid;
  logic bank_req_write;
  logic [25:0] bank_req_addr;
  logic [71:0] bank_req_data;
  logic lane_load_valid;
  logic lane_load_error;
  logic [63:0] lane_load_data;
  logic lane_store_ready;
  logic [51:0] aring_inward_out;
  logic [164:0] aring_outward_out;
  logic [759:0] dring_inward_out;
  logic [759:0] dring_outward_out;

  // shift mode: the clock at 10 ns
  initial forever #5.0 clk = ~clk;

  vlsu_slice dut (.*);

  vlsu_scan_checker #(.CHAINS(CHAINS)) u_checker (.*);

  // functional inputs change at random while shifting, since scan_en must hide them
  always @(negedge clk) begin
    if (shifting) begin
      rst_n = $urandom;
      bank_req_ready = $urandom;
      bank_rsp_valid = $urandom;
      bank_rsp_data = {$urandom, $urandom, $urandom};
      lane_load_ready = $urandom;
      lane_store_valid = $urandom;
      lane_store_data = {$urandom, $urandom};
      aring_inward_in = {$urandom, $urandom};
      aring_outward_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int word = 0; word < 24; word++) begin
        dring_inward_in[word*32 +: 32] = $urandom;
        dring_outward_in[word*32 +: 32] = $urandom;
      end
    end
  end

endmodule
