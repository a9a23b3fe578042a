`timescale 1ns / 1ps

module vlsu_scan_shift_top_tb;

  localparam int CHAINS = 205;

  logic clk = 0;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic shifting;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic seq_valid;
  logic seq_store;
  logic [1:0] seq_id;
  logic [31:0] seq_base;
  logic [31:0] seq_stride;
  logic [9:0] seq_last_index;
  logic reg_req;
  logic reg_write;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [7:0] lane_load_ready;
  logic [7:0] lane_store_valid;
  logic [511:0] lane_store_data;
  logic [7:0] bank_req_ready;
  logic [7:0] bank_rsp_valid;
  logic [575:0] bank_rsp_data;

  logic seq_ready;
  logic [3:0] seq_done;
  logic [7:0] seq_load_delivered;
  logic [7:0] seq_store_accepted;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] lane_load_valid;
  logic [511:0] lane_load_data;
  logic [7:0] lane_load_error;
  logic [7:0] lane_store_ready;
  logic [7:0] bank_req_valid;
  logic [7:0] bank_req_write;
  logic [207:0] bank_req_addr;
  logic [575:0] bank_req_data;

  // shift mode: both clocks at 10 ns and in phase, since the last chain runs on reg_clk
  initial forever #5.0 clk = ~clk;
  assign reg_clk = clk;

  pulpit_vlsu dut (.*);

  vlsu_scan_checker #(.CHAINS(CHAINS)) u_checker (.*);

  // functional inputs change at random while shifting, since scan_en must hide them
  always @(negedge clk) begin
    if (shifting) begin
      rst_n = $urandom;
      reg_rst_n = $urandom;
      seq_valid = $urandom;
      seq_store = $urandom;
      seq_id = $urandom;
      seq_base = $urandom;
      seq_stride = $urandom;
      seq_last_index = $urandom;
      reg_req = $urandom;
      reg_write = $urandom;
      reg_addr = $urandom;
      reg_wdata = $urandom;
      lane_load_ready = $urandom;
      lane_store_valid = $urandom;
      bank_req_ready = $urandom;
      bank_rsp_valid = $urandom;
      for (int word = 0; word < 16; word++) lane_store_data[word*32 +: 32] = $urandom;
      for (int word = 0; word < 18; word++) bank_rsp_data[word*32 +: 32] = $urandom;
    end
  end

endmodule
