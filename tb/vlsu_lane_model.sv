module vlsu_lane_model
  import vlsu_reference_pkg::*;
  import pulpit_vlsu_tb_pkg::*;
#(
  parameter int LANE = 0
)
(
  input  logic        clk,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [63:0] load_data,
  input  logic        load_error,
  output logic        store_valid,
  input  logic        store_ready,
  output logic [63:0] store_data
);

  bench_random random;
  bit offering = 0;
  bit taken = 0;
  int epoch = 0;
  logic held_valid = 0;
  logic [64:0] held_payload = '0;

  initial begin
    load_ready = 0;
    store_valid = 0;
    store_data = '0;
  end

  always @(negedge clk) begin
    if (bench != null && bench.started) begin
      bit ready;
      bit load_transfer;
      if (random == null) random = new(64'(bench.seed) + 64'd211 + 64'(LANE) * 64'd31);

      if (epoch != bench.epoch) begin
        offering = 0;
        taken = 0;
        held_valid = 0;
        epoch = bench.epoch;
      end

      // load port: valid and payload held until the transfer
      if (held_valid === 1'b1 && !bench.core_reset_active) begin
        if (load_valid !== 1'b1) begin
          bench.fail($sformatf("lane %0d: lane_load_valid fell before the transfer", LANE));
        end else if ({load_error, load_data} !== held_payload) begin
          bench.fail($sformatf("lane %0d: load payload changed from %h to %h before the transfer",
                               LANE, held_payload, {load_error, load_data}));
        end
      end
      if (load_valid === 1'b1 && bench.first_valid[LANE] < 0) bench.first_valid[LANE] = bench.cycle;

      ready = !bench.stimulus_hold && !bench.core_reset_active && !bench.lane_load_hold[LANE]
              && random.chance(bench.load_ready_percent[LANE]);
      load_ready = ready;
      load_transfer = ready && load_valid === 1'b1;
      if (load_transfer) bench.lane_load_transfer(LANE, load_data, load_error, bench.cycle);
      held_valid = load_valid === 1'b1 && !load_transfer;
      held_payload = {load_error, load_data};

      // store port
      if (offering && taken) begin
        void'(bench.offers[LANE].pop_front());
        offering = 0;
      end
      taken = 0;
      if (!offering && !bench.stimulus_hold && !bench.lane_store_hold[LANE] && bench.offers[LANE].size() > 0
          && bench.loads_received[LANE] >= int'(bench.offers[LANE][0].gate)
          && random.chance(bench.store_valid_percent[LANE])) begin
        offering = 1;
        store_data = bench.offers[LANE][0].data;
      end
      if (bench.stimulus_hold) offering = 0;
      if (!offering) store_data = random.next();
      store_valid = offering;
      if (offering && store_ready === 1'b1) begin
        taken = 1;
        bench.lane_store_transfer(LANE, bench.cycle);
      end
    end
  end

endmodule
