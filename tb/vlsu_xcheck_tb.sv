`timescale 1ns / 1ps

module vlsu_xcheck_tb;

  localparam int LANES = 8;
  localparam int CYCLES = 700;
  localparam int RESET_CYCLES = 12;
  localparam int REGISTER_RESET_CYCLES = 4;

  // outputs are judged once the synchronizers and the slices' two extra stages hold the reset
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int REGISTER_SETTLE_CYCLES = 5;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_en = 0;
  logic [204:0] scan_in = '0;
  logic [204:0] scan_out;

  logic seq_valid = 0;
  logic seq_ready;
  logic seq_store = 0;
  logic [1:0] seq_id = '0;
  logic [31:0] seq_base = '0;
  logic [31:0] seq_stride = '0;
  logic [9:0] seq_last_index = '0;
  logic [3:0] seq_done;
  logic [7:0] seq_load_delivered;
  logic [7:0] seq_store_accepted;

  logic reg_req = 0;
  logic reg_ack;
  logic reg_write = 0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic [7:0] lane_load_valid;
  logic [7:0] lane_load_ready = '0;
  logic [511:0] lane_load_data;
  logic [7:0] lane_load_error;
  logic [7:0] lane_store_valid = '0;
  logic [7:0] lane_store_ready;
  logic [511:0] lane_store_data = '0;

  logic [7:0] bank_req_valid;
  logic [7:0] bank_req_ready = '0;
  logic [7:0] bank_req_write;
  logic [207:0] bank_req_addr;
  logic [575:0] bank_req_data;
  logic [7:0] bank_rsp_valid = '0;
  logic [575:0] bank_rsp_data = '0;

  initial forever #0.4685 clk = ~clk;

  initial begin
    #2.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  pulpit_vlsu dut (.*);

  int cycle = 0;
  int register_cycle = 0;
  int failures = 0;
  int done_pulses = 0;
  int operations = 0;
  int loads_taken = 0;
  int lane_stores [LANES] = '{default: 0};

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) register_cycle <= register_cycle + 1;

  task automatic report(string what, logic [63:0] value);
    failures++;
    if (failures <= 20) $display("XCHECK unknown %s at cycle %0d: %b", what, cycle, value);
  endtask

  // control outputs, once the core reset has acted
  always @(negedge clk) begin
    if (cycle >= CORE_SETTLE_CYCLES) begin
      if ($isunknown(seq_ready)) report("seq_ready", 64'(seq_ready));
      if ($isunknown(seq_done)) report("seq_done", 64'(seq_done));
      if ($isunknown(seq_load_delivered)) report("seq_load_delivered", 64'(seq_load_delivered));
      if ($isunknown(seq_store_accepted)) report("seq_store_accepted", 64'(seq_store_accepted));
      if ($isunknown(lane_load_valid)) report("lane_load_valid", 64'(lane_load_valid));
      if ($isunknown(lane_load_error)) report("lane_load_error", 64'(lane_load_error));
      if ($isunknown(lane_store_ready)) report("lane_store_ready", 64'(lane_store_ready));
      if ($isunknown(bank_req_valid)) report("bank_req_valid", 64'(bank_req_valid));
      if ($isunknown(bank_req_write & bank_req_valid)) report("bank_req_write", 64'(bank_req_write));
      if ($isunknown(scan_out)) report("scan_out", 64'(scan_out[63:0]));
      for (int id = 0; id < 4; id++) begin
        if (seq_done[id] === 1'b1) done_pulses++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_cycle >= REGISTER_SETTLE_CYCLES && $isunknown(reg_ack)) report("reg_ack", 64'(reg_ack));
  end

  // resets
  initial begin
    repeat (REGISTER_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
  end

  // lanes: store data always offered, loads taken three cycles in four; inputs change at the
  // falling edge, so a transfer at the next rising edge is known here
  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_store_valid[lane] = 1'b1;
        lane_store_data[lane*64 +: 64] = {32'(lane), 32'(lane_stores[lane])};
        if (lane_store_ready[lane] === 1'b1) lane_stores[lane]++;
        lane_load_ready[lane] = ((cycle + lane) % 4) != 0;
        if (lane_load_valid[lane] === 1'b1 && lane_load_ready[lane]) loads_taken++;
      end
    end
  end

  // banks: an image of the written words, all-zero codewords elsewhere, reads answered after 4 cycles
  logic [71:0] image [logic [28:0]];
  logic [71:0] pending_data [LANES][$];
  int pending_due [LANES][$];

  always @(negedge clk) begin
    for (int bank = 0; bank < LANES; bank++) begin
      logic [28:0] index;
      bank_rsp_valid[bank] = 0;
      bank_rsp_data[bank*72 +: 72] = '0;
      if (pending_due[bank].size() > 0 && pending_due[bank][0] <= cycle) begin
        bank_rsp_valid[bank] = 1;
        bank_rsp_data[bank*72 +: 72] = pending_data[bank].pop_front();
        void'(pending_due[bank].pop_front());
      end
      bank_req_ready[bank] = rst_n && ((cycle + bank) % 5) != 0;
      if (bank_req_valid[bank] === 1'b1 && bank_req_ready[bank]) begin
        index = {bank_req_addr[bank*26 +: 26], 3'(bank)};
        if (bank_req_write[bank]) begin
          image[index] = bank_req_data[bank*72 +: 72];
        end else begin
          pending_data[bank].push_back(image.exists(index) ? image[index] : 72'h0);
          pending_due[bank].push_back(cycle + 4);
        end
      end
    end
  end

  // sequencer
  task automatic send(bit store, int id, bit [31:0] base, bit [31:0] stride, int length);
    @(negedge clk);
    seq_valid = 1;
    seq_store = store;
    seq_id = 2'(id);
    seq_base = base;
    seq_stride = stride;
    seq_last_index = 10'(length - 1);
    while (seq_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    seq_valid = 0;
    operations++;
  endtask

  // register port
  task automatic access(bit write, bit [3:0] address, bit [31:0] data);
    @(negedge reg_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    reg_req = 0;
  endtask

  initial begin
    wait (rst_n);
    repeat (10) @(negedge clk);
    send(1, 0, 32'h0000_1000, 32'd8, 64);
    send(0, 1, 32'h0000_2008, 32'd8, 40);
    send(0, 2, 32'h0000_1000, 32'd8, 64);
    send(1, 3, 32'h0000_3000, 32'd16, 20);
    send(0, 0, 32'h0000_3010, 32'd0, 9);
    send(0, 1, 32'h0000_3000, -32'd16, 12);
  end

  initial begin
    wait (reg_rst_n);
    repeat (4) @(negedge reg_clk);
    access(0, 4'd6, 0);
    access(1, 4'd0, 32'h0000_0041);
    access(0, 4'd1, 0);
    access(0, 4'd2, 0);
  end

  initial begin
    repeat (CYCLES) @(negedge clk);
    $display("XCHECK %0d operations sent, %0d completed, %0d load and %0d store elements at the lanes",
             operations, done_pulses, loads_taken, lane_stores.sum());
    if (operations != 6 || done_pulses != 6) begin
      failures++;
      $display("XCHECK traffic did not complete");
    end
    if (failures > 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs or missing completions", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
