module vlsu_sequencer_driver
  import vlsu_reference_pkg::*;
  import pulpit_vlsu_tb_pkg::*;
(
  input  logic        clk,
  output logic        seq_valid,
  input  logic        seq_ready,
  output logic        seq_store,
  output logic [1:0]  seq_id,
  output logic [31:0] seq_base,
  output logic [31:0] seq_stride,
  output logic [9:0]  seq_last_index
);

  bench_random random;
  operation_record offered;
  bit offering = 0;
  bit taken = 0;
  int epoch = 0;

  initial begin
    seq_valid = 0;
    seq_store = 0;
    seq_id = 0;
    seq_base = 0;
    seq_stride = 0;
    seq_last_index = 0;
  end

  // every input changes at the falling edge, and the transfer at the next rising edge is known here
  always @(negedge clk) begin
    if (bench != null && bench.started) begin
      if (random == null) random = new(64'(bench.seed) + 64'd101);

      if (epoch != bench.epoch) begin
        offering = 0;
        taken = 0;
        epoch = bench.epoch;
      end

      if (offering && taken) begin
        void'(bench.sequencer_queue.pop_front());
        offering = 0;
      end
      taken = 0;

      if (!offering && !bench.stimulus_hold && bench.sequencer_queue.size() > 0
          && !random.chance(bench.sequencer_gap_percent)) begin
        offered = bench.sequencer_queue[0];
        offering = 1;
        seq_store = offered.op.store;
        seq_id = offered.op.id;
        seq_base = offered.op.base;
        seq_stride = offered.op.stride;
        seq_last_index = offered.op.last_index;
      end
      if (bench.stimulus_hold) offering = 0;
      seq_valid = offering;

      // fields change freely while no operation is offered
      if (!offering) begin
        seq_store = random.chance(50);
        seq_id = 2'(random.next());
        seq_base = 32'(random.next());
        seq_stride = 32'(random.next());
        seq_last_index = 10'(random.next());
      end

      // an empty queue takes an operation whatever the link shows
      bench.seq_ready_seen = seq_ready;
      if (!offering && bench.quiet() && !bench.core_reset_pin_low
          && bench.cycle > bench.core_reset_rise + 5 && seq_ready !== 1'b1) begin
        bench.fail($sformatf("seq_ready is %b with the queue empty and seq_valid low", seq_ready));
      end

      if (offering && seq_ready === 1'b1) begin
        taken = 1;
        bench.handshake(offered, bench.cycle);
      end
    end
  end

endmodule
