module vlsu_register_driver
  import pulpit_vlsu_tb_pkg::*;
(
  input  logic        reg_clk,
  output logic        reg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int ACCESS_LIMIT = 10;
  localparam int RESET_CYCLES = 3;

  bench_random random;
  register_access current;
  bit ack_seen = 0;
  int reset_fall = 1;
  int reset_rise = 1 << 30;

  initial begin
    reg_rst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(posedge reg_clk) begin
    if (bench != null) bench.register_cycle++;
  end

  always @(negedge reg_clk) begin
    if (bench != null && bench.started) begin
      int upcoming;
      bit in_reset;
      upcoming = bench.register_cycle;
      if (random == null) random = new(64'(bench.seed) + 64'd401);

      // register reset, on request of the test
      if (bench.register_reset_cycles > 0) begin
        if (reg_rst_n === 1'b1) begin
          reset_fall = upcoming;
          reset_rise = 1 << 30;
        end
        reg_rst_n = 0;
        bench.register_reset_pin_low = 1;
        bench.register_reset_cycles--;
        if (current != null) begin
          current.abandoned = 1;
          current.done = 1;
          current = null;
        end
        ack_seen = 0;
      end else if (reg_rst_n !== 1'b1) begin
        reg_rst_n = 1;
        reset_rise = upcoming;
        bench.register_reset_rise = upcoming;
        bench.register_reset_pin_low = 0;
      end

      // next access; fields stay until the cycle after reg_ack
      if (reg_rst_n === 1'b1) begin
        if (ack_seen) begin
          current = null;
          ack_seen = 0;
        end
        if (current == null && bench.register_queue.size() > 0) begin
          current = bench.register_queue.pop_front();
          current.start_cycle = upcoming;
          if (bench.trace) $display("TRACE reg cycle %0d (clk %0d): %s of register %0d starts", upcoming,
                                    bench.cycle, current.write ? "write" : "read", current.index);
          current.spanned_core_reset = bench.core_reset_pin_low || ($realtime - bench.core_rise_time) < 30.0;
        end
      end
      if (current != null) begin
        if (bench.core_reset_pin_low) current.spanned_core_reset = 1;
        reg_req = 1;
        reg_write = current.write;
        reg_addr = current.index;
        reg_wdata = current.wdata;
      end else begin
        reg_req = 0;
        reg_write = random.chance(50);
        reg_addr = 4'(random.next());
        reg_wdata = 32'(random.next());
      end

      // acknowledge and read data seen at the coming edge
      in_reset = upcoming <= reset_rise;
      if (upcoming >= reset_fall + RESET_CYCLES) begin
        if (in_reset) begin
          if (reg_ack !== 1'b0) bench.fail($sformatf("reg_ack is %b during the register reset", reg_ack));
          if (reg_rdata !== '0) bench.fail($sformatf("reg_rdata is %h during the register reset", reg_rdata));
        end else if (reg_ack === 1'b1) begin
          if (bench.trace) $display("TRACE reg cycle %0d (clk %0d): reg_ack, rdata %h", upcoming, bench.cycle, reg_rdata);
          if (current == null || current.start_cycle == upcoming) begin
            bench.fail("reg_ack without an access in progress, or high for more than one cycle");
          end else begin
            current.rdata = reg_rdata;
            current.ack_cycle = upcoming;
            current.acknowledged_in_core_reset = bench.core_reset_pin_low;
            current.done = 1;
            ack_seen = 1;
            if ($isunknown(reg_rdata)) bench.fail($sformatf("reg_rdata %h has unknown bits", reg_rdata));
            if (current.write && reg_rdata !== '0) begin
              bench.fail($sformatf("reg_rdata is %h in the reg_ack cycle of a write", reg_rdata));
            end
            if (!current.spanned_core_reset && upcoming - current.start_cycle > ACCESS_LIMIT) begin
              bench.fail($sformatf("register access to %0d took %0d reg_clk cycles (at most %0d)",
                                   current.index, upcoming - current.start_cycle, ACCESS_LIMIT));
            end
            if (current.after_core_reset && bench.core_reset_pin_low) begin
              bench.fail($sformatf("register access to %0d started in a core reset completed before it ended",
                                   current.index));
            end
          end
        end else if (reg_ack !== 1'b0) begin
          bench.fail($sformatf("reg_ack is %b", reg_ack));
        end else if (reg_rdata !== '0) begin
          bench.fail($sformatf("reg_rdata is %h outside the reg_ack cycle", reg_rdata));
        end
      end
    end
  end

endmodule
