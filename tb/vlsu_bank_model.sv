module vlsu_bank_model
  import vlsu_reference_pkg::*;
  import pulpit_vlsu_tb_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic        clk,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [25:0] req_address,
  input  logic [71:0] req_data,
  output logic        rsp_valid,
  output logic [71:0] rsp_data
);

  localparam int ACCESS_CYCLES = 4;
  localparam int READS_OUTSTANDING = 8;

  typedef struct packed {
    int due;
    codeword_t word;
  } response_t;

  bench_random random;
  response_t responses[$];
  int last_due = 0;
  int epoch = 0;
  logic held_valid = 0;
  logic [98:0] held_request = '0;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_data = '0;
  end

  always @(negedge clk) begin
    if (bench != null && bench.started) begin
      bit ready;
      if (random == null) random = new(64'(bench.seed) + 64'd307 + 64'(BANK) * 64'd53);

      // a core reset finds reads outstanding: answer them late, but before the reset ends, unless
      // the reset waits for the answers
      if (epoch != bench.epoch) begin
        epoch = bench.epoch;
        held_valid = 0;
        bench.reads_at_reset += responses.size();
        if (!bench.answer_through_reset) begin
          last_due = bench.core_reset_planned_rise - 14;
          foreach (responses[i]) begin
            responses[i].due = last_due;
            last_due++;
          end
        end
      end

      // response, in request order; its entry is free for a request at the same edge
      if (responses.size() > 0 && responses[0].due <= bench.cycle) begin
        rsp_valid = 1;
        rsp_data = responses[0].word;
        void'(responses.pop_front());
      end else begin
        rsp_valid = 0;
        rsp_data = {random.next(), random.next()};
      end

      // request: valid and payload held until the transfer
      if (held_valid === 1'b1 && !bench.core_reset_active) begin
        if (req_valid !== 1'b1) begin
          bench.fail($sformatf("bank %0d: bank_req_valid fell before the transfer", BANK));
        end else if ({req_write, req_address, req_data} !== held_request) begin
          bench.fail($sformatf("bank %0d: request changed from %h to %h before the transfer",
                               BANK, held_request, {req_write, req_address, req_data}));
        end
      end

      // no request is taken while the bench holds a reset, so a random start
      // state's requests before the reset has acted change no memory
      ready = !bench.stimulus_hold && !bench.bank_hold[BANK] && random.chance(bench.bank_ready_percent[BANK]);
      bench.bank_requesting[BANK] = req_valid === 1'b1;

      // a pause that starts with the next request
      if (req_valid === 1'b1 && bench.bank_pause[BANK] > 0) begin
        ready = 0;
        bench.bank_pause[BANK]--;
      end
      req_ready = ready;
      if (ready && req_valid === 1'b1) begin
        if (req_write === 1'b1) begin
          bench.bank_write(BANK, req_address, req_data, bench.cycle);
        end else begin
          response_t response;
          if ($isunknown({req_write, req_address})) begin
            bench.fail($sformatf("bank %0d: request with unknown bits (write %b, address %h)",
                                 BANK, req_write, req_address));
          end
          response.word = bench.read_word({req_address, 3'(BANK)});
          response.due = bench.cycle + ACCESS_CYCLES + bench.bank_delay[BANK] + random.range(0, bench.bank_extra_latency);
          if (bench.core_reset_pin_low) bench.reads_in_reset++;
          if (bench.core_reset_active && !bench.answer_through_reset
              && response.due < bench.core_reset_planned_rise - 14) begin
            response.due = bench.core_reset_planned_rise - 14;
          end
          if (response.due <= last_due) response.due = last_due + 1;
          last_due = response.due;
          responses.push_back(response);
          if (responses.size() > READS_OUTSTANDING) begin
            bench.fail($sformatf("bank %0d: %0d reads outstanding", BANK, responses.size()));
          end
        end
        held_valid = 0;
      end else begin
        held_valid = req_valid === 1'b1;
      end
      held_request = {req_write, req_address, req_data};
      bench.bank_reads[BANK] = responses.size();

    end
  end

endmodule
