`timescale 1ns / 1ps

module pulpit_vlsu_tb;

  import pulpit_vlsu_tb_pkg::*;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en = 0;
  logic [204:0] scan_in;
  logic [204:0] scan_out;

  logic seq_valid;
  logic seq_ready;
  logic seq_store;
  logic [1:0] seq_id;
  logic [31:0] seq_base;
  logic [31:0] seq_stride;
  logic [9:0] seq_last_index;
  logic [3:0] seq_done;
  logic [7:0] seq_load_delivered;
  logic [7:0] seq_store_accepted;

  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [7:0] lane_load_valid;
  logic [7:0] lane_load_ready;
  logic [511:0] lane_load_data;
  logic [7:0] lane_load_error;
  logic [7:0] lane_store_valid;
  logic [7:0] lane_store_ready;
  logic [511:0] lane_store_data;

  logic [7:0] bank_req_valid;
  logic [7:0] bank_req_ready;
  logic [7:0] bank_req_write;
  logic [207:0] bank_req_addr;
  logic [575:0] bank_req_data;
  logic [7:0] bank_rsp_valid;
  logic [575:0] bank_rsp_data;

  // clocks: clk from +period_ns, reg_clk at 10 ns with an unrelated phase
  real period_ns = 0.937;
  real high_ns;
  real low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 reg_clk = 1;
      #5.0 reg_clk = 0;
    end
  end

  always @(posedge clk) begin
    if (bench != null) bench.cycle++;
  end

  // scan inputs are ignored in functional mode, so they toggle
  always @(negedge clk) begin
    scan_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  pulpit_vlsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_store(seq_store),
    .seq_id(seq_id),
    .seq_base(seq_base),
    .seq_stride(seq_stride),
    .seq_last_index(seq_last_index),
    .seq_done(seq_done),
    .seq_load_delivered(seq_load_delivered),
    .seq_store_accepted(seq_store_accepted),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .lane_load_valid(lane_load_valid),
    .lane_load_ready(lane_load_ready),
    .lane_load_data(lane_load_data),
    .lane_load_error(lane_load_error),
    .lane_store_valid(lane_store_valid),
    .lane_store_ready(lane_store_ready),
    .lane_store_data(lane_store_data),
    .bank_req_valid(bank_req_valid),
    .bank_req_ready(bank_req_ready),
    .bank_req_write(bank_req_write),
    .bank_req_addr(bank_req_addr),
    .bank_req_data(bank_req_data),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_data(bank_rsp_data)
  );

  vlsu_sequencer_driver sequencer (
    .clk(clk),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_store(seq_store),
    .seq_id(seq_id),
    .seq_base(seq_base),
    .seq_stride(seq_stride),
    .seq_last_index(seq_last_index)
  );

  for (genvar k = 0; k < 8; k++) begin : g_slice
    vlsu_lane_model #(.LANE(k)) lane (
      .clk(clk),
      .load_valid(lane_load_valid[k]),
      .load_ready(lane_load_ready[k]),
      .load_data(lane_load_data[k*64 +: 64]),
      .load_error(lane_load_error[k]),
      .store_valid(lane_store_valid[k]),
      .store_ready(lane_store_ready[k]),
      .store_data(lane_store_data[k*64 +: 64])
    );

    vlsu_bank_model #(.BANK(k)) bank (
      .clk(clk),
      .req_valid(bank_req_valid[k]),
      .req_ready(bank_req_ready[k]),
      .req_write(bank_req_write[k]),
      .req_address(bank_req_addr[k*26 +: 26]),
      .req_data(bank_req_data[k*72 +: 72]),
      .rsp_valid(bank_rsp_valid[k]),
      .rsp_data(bank_rsp_data[k*72 +: 72])
    );
  end

  vlsu_register_driver registers (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  vlsu_port_monitor monitor (
    .clk(clk),
    .seq_ready(seq_ready),
    .seq_done(seq_done),
    .seq_load_delivered(seq_load_delivered),
    .seq_store_accepted(seq_store_accepted),
    .lane_load_valid(lane_load_valid),
    .lane_load_error(lane_load_error),
    .lane_load_data(lane_load_data),
    .lane_store_ready(lane_store_ready),
    .bank_req_valid(bank_req_valid),
    .bank_req_write(bank_req_write),
    .bank_req_addr(bank_req_addr),
    .bank_req_data(bank_req_data),
    .scan_out(scan_out)
  );

  vlsu_test_program tests (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n)
  );

endmodule
