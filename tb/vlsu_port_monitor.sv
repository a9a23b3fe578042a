module vlsu_port_monitor
  import pulpit_vlsu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         seq_ready,
  input  logic [3:0]   seq_done,
  input  logic [7:0]   seq_load_delivered,
  input  logic [7:0]   seq_store_accepted,
  input  logic [7:0]   lane_load_valid,
  input  logic [7:0]   lane_load_error,
  input  logic [511:0] lane_load_data,
  input  logic [7:0]   lane_store_ready,
  input  logic [7:0]   bank_req_valid,
  input  logic [7:0]   bank_req_write,
  input  logic [207:0] bank_req_addr,
  input  logic [575:0] bank_req_data,
  input  logic [204:0] scan_out
);

  localparam int SPINE_RESET_DROP_CYCLES = 4;
  localparam int SLICE_RESET_DROP_CYCLES = 6;
  localparam int RESET_RISE_CYCLES = 5;
  localparam int STALL_LIMIT = 4000;

  // outputs seen at the falling edge must still hold at the next rising edge, since none of them
  // may follow an input combinationally and every input changes at the falling edge
  logic [1356:0] falling_view;

  always @(posedge clk) begin
    if (bench != null && bench.started && !bench.core_reset_pin_low) begin
      if (outputs() !== falling_view) begin
        bench.fail($sformatf("outputs changed between the falling and the rising edge (bits %h)",
                             outputs() ^ falling_view));
      end
    end
  end

  function automatic logic [1356:0] outputs();
    return {seq_ready, seq_done, seq_load_delivered, seq_store_accepted, lane_load_valid, lane_load_error,
            lane_load_data, lane_store_ready, bank_req_valid, bank_req_write, bank_req_addr, bank_req_data};
  endfunction

  always @(negedge clk) begin
    falling_view = outputs();
    if (bench != null && bench.started) begin
      int now;
      logic [52:0] control;
      now = bench.cycle;
      control = {seq_ready, seq_done, seq_load_delivered, seq_store_accepted, lane_load_valid,
                 lane_store_ready, bank_req_valid};

      // outputs held at 0 through a core reset, once it has reached the spine and then the slices
      if (bench.core_reset_pin_low || now <= bench.core_reset_rise) begin
        if (now >= bench.core_reset_fall + SPINE_RESET_DROP_CYCLES
            && {seq_ready, seq_done, seq_load_delivered, seq_store_accepted} !== '0) begin
          bench.fail($sformatf("spine outputs not 0 during the core reset: seq_ready %b seq_done %b delivered %b accepted %b",
                               seq_ready, seq_done, seq_load_delivered, seq_store_accepted));
        end
        if (now >= bench.core_reset_fall + SLICE_RESET_DROP_CYCLES
            && {lane_load_valid, lane_store_ready, bank_req_valid} !== '0) begin
          bench.fail($sformatf("slice outputs not 0 during the core reset: lane_load_valid %b lane_store_ready %b bank_req_valid %b",
                               lane_load_valid, lane_store_ready, bank_req_valid));
        end
      end

      if (!bench.core_reset_pin_low && now == bench.core_reset_rise + RESET_RISE_CYCLES) begin
        if (seq_ready !== 1'b1 || lane_store_ready !== 8'hff) begin
          bench.fail($sformatf("%0d cycles after the core reset seq_ready is %b and lane_store_ready %b",
                               RESET_RISE_CYCLES, seq_ready, lane_store_ready));
        end
      end

      if (!bench.core_reset_pin_low && now > bench.core_reset_rise) begin
        if (bench.first_seq_ready < 0 && seq_ready === 1'b1) bench.first_seq_ready = now;
        if (bench.first_store_ready < 0 && lane_store_ready[0] === 1'b1) bench.first_store_ready = now;
      end

      // no unknown control output once out of reset
      if (!bench.core_reset_pin_low && now > bench.core_reset_rise + RESET_RISE_CYCLES) begin
        if ($isunknown(control)) bench.fail($sformatf("control outputs have unknown bits: %b", control));
        if ($isunknown(lane_load_error & lane_load_valid)) bench.fail("lane_load_error unknown while valid");
        if ($isunknown(bank_req_write & bank_req_valid)) bench.fail("bank_req_write unknown while valid");
      end
      if (now > 2 * SLICE_RESET_DROP_CYCLES && scan_out !== '0) begin
        bench.fail($sformatf("scan_out is %h in functional mode", scan_out));
      end

      // completions and per-lane counts
      if (!bench.core_reset_pin_low && !$isunknown(control)) begin
        for (int id = 0; id < IDS; id++) begin
          if (seq_done[id]) bench.done_pulse(id, now);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (seq_load_delivered[lane]) bench.delivered_pulse(lane, now);
          if (seq_store_accepted[lane]) bench.accepted_pulse(lane, now);
        end
      end
      bench.check_overdue(now);

      if (!bench.core_reset_active && !bench.quiet() && now - bench.last_progress > STALL_LIMIT) begin
        bench.fail($sformatf("no transfer for %0d cycles with work outstanding", STALL_LIMIT));
        bench.report_state();
        bench.end_run();
      end
    end
  end

endmodule
