package pulpit_vlsu_tb_pkg;

  import vlsu_reference_pkg::*;

  localparam int LANES = 8;
  localparam int IDS = 4;
  localparam int STORE_BUFFER_ELEMENTS = 128;
  localparam int ERRORS_SHOWN = 40;
  localparam int ERRORS_ENDING_RUN = 400;

  // register indexes
  localparam bit [3:0] CONTROL = 4'd0;
  localparam bit [3:0] STATUS = 4'd1;
  localparam bit [3:0] ECC_CORRECTED = 4'd2;
  localparam bit [3:0] ECC_UNCORRECTABLE = 4'd3;
  localparam bit [3:0] BOUNCES = 4'd4;
  localparam bit [3:0] WAIT_EVENTS = 4'd5;
  localparam bit [3:0] IDENTIFICATION = 4'd6;

  localparam bit [31:0] CONTROL_RESET = 32'h0000_0081;

  function automatic int rank(int slice);
    return (slice < 4) ? 3 - slice : slice - 4;
  endfunction

  // cycles for which a source holds a word for a destination, so that every path is as long as the
  // farthest pair's
  function automatic int hold(int source, int destination);
    int hops;
    if (source == destination) hops = 1;
    else if ((source < 4) != (destination < 4)) hops = rank(source) + 2 + rank(destination);
    else if (rank(destination) > rank(source)) hops = rank(destination) - rank(source);
    else hops = rank(source) - rank(destination);
    return 8 + rank(destination) - rank(source) - hops;
  endfunction

  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed);
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int count);
      if (count <= 1) return 0;
      return int'(next() % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      if (percent >= 100) return 1;
      if (percent <= 0) return 0;
      return below(100) < percent;
    endfunction
  endclass

  class operation_record;
    operation_t op;
    int number;
    int epoch;
    int elements;
    int handshake_cycle;
    int transferred;
    int last_cycle;
    bit abandoned;
    bit completed;

    // a store's elements as the lanes handed them over
    int lane_taken;
    int last_lane_cycle;
    store_journal journal;
    int lane_base[LANES];

    // store elements not yet taken by a bank, by word
    element_t pending[word_index_t][$];
    int pending_count;

    function new();
      handshake_cycle = -1;
      last_cycle = -1;
      transferred = 0;
      abandoned = 0;
      completed = 0;
      lane_taken = 0;
      last_lane_cycle = -1;
      pending_count = 0;
    endfunction

    function string describe();
      return $sformatf("operation %0d (%s, id %0d, base %08h, stride %08h, %0d elements)",
                       number, op.store ? "store" : "load", op.id, op.base, op.stride, elements);
    endfunction
  endclass

  class expected_delivery;
    operation_record record;
    expected_element element;
  endclass

  typedef struct packed {
    element_t data;
    int unsigned gate;
  } store_offer_t;

  // a store element as its bank took it
  typedef struct packed {
    int number;
    bit [31:0] address;
    int bank;
    int at;
  } bank_write_t;

  class register_access;
    bit write;
    bit [3:0] index;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit done;
    bit abandoned;
    bit after_core_reset;
    bit spanned_core_reset;
    bit acknowledged_in_core_reset;
    int start_cycle;
    int ack_cycle;
  endclass

  class vlsu_bench;
    string test;
    int seed;
    bit trace;
    bit started;
    int cycle;
    int register_cycle;
    int errors;
    bench_random random;
    vlsu_reference_model model;

    // stimulus settings
    int load_ready_percent[LANES];
    int store_valid_percent[LANES];
    int bank_ready_percent[LANES];
    int bank_extra_latency;
    int bank_delay[LANES];
    int sequencer_gap_percent;
    bit bank_hold[LANES];
    int bank_pause[LANES];
    bit lane_load_hold[LANES];
    bit lane_store_hold[LANES];
    bit stimulus_hold;

    // operations in sequence order
    int next_number;
    operation_record sequencer_queue[$];
    operation_record in_flight[IDS][$];
    operation_record stores[$];
    int handshakes;
    int done_pulses;
    logic seq_ready_seen;

    // lanes
    expected_delivery expected[LANES][$];
    int expected_total[LANES];
    store_offer_t offers[LANES][$];
    element_t unused_offers[LANES][$];
    int loads_received[LANES];
    int stores_taken[LANES];
    int delivered_waiting[LANES][$];
    int accepted_waiting[LANES][$];
    int delivered_delay_max[LANES];
    int accepted_delay_max[LANES];
    int first_valid[LANES];
    int last_transfer[LANES];

    // store elements of each lane by owner: stores whose elements the lane has yet to hand over, and
    // handshakes of elements offered ahead of their store
    operation_record store_owner[LANES][$];
    int taken_ahead[LANES][$];

    // l2 image as the banks hold it
    codeword_t l2[word_index_t];

    // throughput windows, with the operation of each load element and bank write
    bit measuring;
    int load_cycles[$];
    int load_numbers[$];
    int store_cycles[$];
    int write_cycles[$];
    int write_numbers[$];

    // store elements taken by the banks, kept while logging
    bit write_logging;
    bank_write_t write_log[$];

    // cycles without a transfer between two load elements of one lane, while watched
    bit gap_watching;
    int gap_last[LANES];
    int gaps[LANES];

    // latency of isolated groups less the destination's rank, lowest and highest
    bit group_latency_check;
    int remote_load_latency[2];
    int local_load_latency[2];
    int remote_store_latency[2];
    int local_store_latency[2];

    // elements of a logged stream of operations, at the cycle of their issue as their arrival
    // shows it: a load element's lane handshake less 21 + rank, a store element's bank write
    // less store_offset + rank
    bit issue_logging;
    int store_offset;
    int issue_numbers[$];
    int issue_cycles[$];
    int issue_groups[$];
    int issue_sources[$];
    int issue_destinations[$];

    // resets
    int epoch;
    bit core_reset_active;
    bit core_reset_pin_low;
    int core_reset_fall;
    int core_reset_rise;
    int core_reset_planned_rise;
    int reads_at_reset;
    int dropped_complete_writes;

    // banks that answer at their own pace through a reset, which lasts until they have answered
    bit answer_through_reset;
    int reads_in_reset;
    int bank_reads[LANES];
    bit bank_requesting[LANES];
    realtime core_rise_time;
    int first_seq_ready;
    int first_store_ready;
    int first_store_transfer;
    int register_reset_rise;
    int register_reset_cycles;
    bit register_reset_pin_low;

    // register port
    register_access register_queue[$];

    int last_progress;

    function new(string test_name, int seed_value);
      test = test_name;
      seed = seed_value;
      trace = $test$plusargs("trace");
      cycle = 1;
      register_cycle = 1;
      errors = 0;
      random = new(64'(seed_value) * 64'd7919 + 64'd17);
      model = new();
      for (int lane = 0; lane < LANES; lane++) begin
        load_ready_percent[lane] = 100;
        store_valid_percent[lane] = 100;
        bank_ready_percent[lane] = 100;
        bank_hold[lane] = 0;
        bank_pause[lane] = 0;
        bank_delay[lane] = 0;
        lane_load_hold[lane] = 0;
        lane_store_hold[lane] = 0;
        expected_total[lane] = 0;
        loads_received[lane] = 0;
        stores_taken[lane] = 0;
        delivered_delay_max[lane] = 0;
        accepted_delay_max[lane] = 0;
        first_valid[lane] = 0;
        last_transfer[lane] = -1;
      end
      bank_extra_latency = 0;
      sequencer_gap_percent = 0;
      stimulus_hold = 0;
      write_logging = 0;
      gap_watching = 0;
      next_number = 0;
      handshakes = 0;
      done_pulses = 0;
      measuring = 0;
      clear_latency();
      issue_logging = 0;
      store_offset = 0;
      epoch = 0;
      core_reset_active = 0;
      core_reset_pin_low = 0;
      core_reset_fall = -100;
      core_reset_rise = -100;
      core_reset_planned_rise = -100;
      reads_at_reset = 0;
      dropped_complete_writes = 0;
      answer_through_reset = 0;
      reads_in_reset = 0;
      core_rise_time = 0;
      first_seq_ready = -1;
      first_store_ready = -1;
      first_store_transfer = -1;
      register_reset_rise = -1;
      register_reset_cycles = 0;
      register_reset_pin_low = 0;
      last_progress = 0;
      started = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERRORS_SHOWN) $display("BENCH ERROR [%s] cycle %0d: %s", test, cycle, message);
      if (errors == ERRORS_SHOWN + 1) $display("BENCH ERROR [%s] further errors are counted only", test);
    endfunction

    function void end_run();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL [%s] %0d errors", test, errors);
      $finish(0);
    endfunction

    function void note(string message);
      $display("NOTE [%s] cycle %0d: %s", test, cycle, message);
    endfunction

    // stimulus settings
    function void all_ready();
      for (int lane = 0; lane < LANES; lane++) begin
        load_ready_percent[lane] = 100;
        store_valid_percent[lane] = 100;
        bank_ready_percent[lane] = 100;
        bank_hold[lane] = 0;
        bank_pause[lane] = 0;
        bank_delay[lane] = 0;
        lane_load_hold[lane] = 0;
        lane_store_hold[lane] = 0;
      end
      bank_extra_latency = 0;
      sequencer_gap_percent = 0;
    endfunction

    function void back_pressure(int load_ready, int store_valid, int bank_ready, int extra_latency, int gap);
      for (int lane = 0; lane < LANES; lane++) begin
        load_ready_percent[lane] = load_ready;
        store_valid_percent[lane] = store_valid;
        bank_ready_percent[lane] = bank_ready;
      end
      bank_extra_latency = extra_latency;
      sequencer_gap_percent = gap;
    endfunction

    // operations
    function operation_record issue(operation_t op, operation_record chained_load = null);
      operation_record record;
      record = new();
      record.op = op;
      record.number = next_number++;
      record.epoch = epoch;
      record.elements = int'(op.last_index) + 1;

      // store data may wait only for loads sent since the last core reset
      if (chained_load != null && chained_load.epoch != epoch) chained_load = null;
      for (int lane = 0; lane < LANES; lane++) begin
        record.lane_base[lane] = expected_total[lane];
      end
      if (op.store) begin
        element_t data[$];
        for (int e = 0; e < record.elements; e++) begin
          int lane;
          element_t value;
          word_index_t index;
          lane = e % LANES;
          if (taken_ahead[lane].size() > 0) begin
            int taken_at;
            taken_at = taken_ahead[lane].pop_front();
            record.lane_taken++;
            if (taken_at > record.last_lane_cycle) record.last_lane_cycle = taken_at;
          end else begin
            store_owner[lane].push_back(record);
          end
          if (unused_offers[lane].size() > 0) begin
            value = unused_offers[lane].pop_front();
          end else begin
            store_offer_t offer;
            value = random.next();
            offer.data = value;
            offer.gate = 0;
            if (chained_load != null && e < chained_load.elements) begin
              offer.gate = chained_load.lane_base[lane] + e / LANES + 1;
            end
            offers[lane].push_back(offer);
          end
          data.push_back(value);
          index = word_index(element_address(op, e));
          record.pending[index].push_back(value);
          record.pending_count++;
        end
        record.journal = model.store(op, data);
      end else begin
        model.load(op);
        foreach (model.loaded[i]) begin
          expected_delivery delivery;
          delivery = new();
          delivery.record = record;
          delivery.element = model.loaded[i];
          expected[delivery.element.lane].push_back(delivery);
          expected_total[delivery.element.lane]++;
        end
      end
      sequencer_queue.push_back(record);
      return record;
    endfunction

    // store data that a lane offers ahead of the stores that will use it
    function void offer_ahead(int lane, int count);
      for (int i = 0; i < count; i++) begin
        store_offer_t offer;
        offer.data = random.next();
        offer.gate = 0;
        offers[lane].push_back(offer);
        unused_offers[lane].push_back(offer.data);
      end
    endfunction

    function void handshake(operation_record record, int at);
      if (sequencer_queue.size() == 0 || sequencer_queue[0] != record) begin
        fail($sformatf("sequencer transfer of %s out of order", record.describe()));
      end
      record.handshake_cycle = at;
      in_flight[record.op.id].push_back(record);
      if (record.op.store) stores.push_back(record);
      handshakes++;
      last_progress = at;
    endfunction

    // lane ports
    function void lane_load_transfer(int lane, logic [63:0] data, logic error, int at);
      expected_delivery delivery;
      lane_value_t seen;
      last_progress = at;
      loads_received[lane]++;
      last_transfer[lane] = at;
      delivered_waiting[lane].push_back(at);
      if (gap_watching) begin
        if (gap_last[lane] >= 0 && at > gap_last[lane] + 1) gaps[lane] += at - gap_last[lane] - 1;
        gap_last[lane] = at;
      end
      if (measuring) load_cycles.push_back(at);
      if (expected[lane].size() == 0) begin
        if (measuring) load_numbers.push_back(-1);
        fail($sformatf("lane %0d took load element %h (error %b) when none was due", lane, data, error));
        return;
      end
      delivery = expected[lane].pop_front();
      if (measuring) load_numbers.push_back(delivery.record.number);
      if ($isunknown({error, data})) begin
        fail($sformatf("lane %0d load element %0d of %s is unknown (%h, error %b)",
                       lane, delivery.element.element, delivery.record.describe(), data, error));
      end
      seen.data = data;
      seen.error = error;
      if (!delivery.element.accepts(seen)) begin
        string others;
        others = delivery.element.values.size() > 1 ? " (or another written value)" : "";
        fail($sformatf("lane %0d element %0d of %s at %08h: expected %h error %b%s, seen %h error %b",
                       lane, delivery.element.element, delivery.record.describe(), delivery.element.address,
                       delivery.element.values[0].data, delivery.element.values[0].error, others,
                       data, error));
      end
      if (delivery.record.handshake_cycle < 0) begin
        fail($sformatf("lane %0d received an element of %s before its sequencer transfer",
                       lane, delivery.record.describe()));
      end
      delivery.record.transferred++;
      delivery.record.last_cycle = at;
      if (group_latency_check) begin
        if (delivery.element.address[5:3] == 3'(lane)) begin
          widen(local_load_latency, at - delivery.record.handshake_cycle - rank(lane));
        end else begin
          widen(remote_load_latency, at - delivery.record.handshake_cycle - rank(lane));
        end
      end
      if (issue_logging) begin
        issue_numbers.push_back(delivery.record.number);
        issue_cycles.push_back(at - 21 - rank(lane));
        issue_groups.push_back(delivery.element.element / LANES);
        issue_sources.push_back(int'(delivery.element.address[5:3]));
        issue_destinations.push_back(lane);
      end
    endfunction

    function void clear_latency();
      group_latency_check = 0;
      remote_load_latency = '{1000, -1000};
      local_load_latency = '{1000, -1000};
      remote_store_latency = '{1000, -1000};
      local_store_latency = '{1000, -1000};
    endfunction

    function void widen(ref int bounds[2], input int value);
      if (value < bounds[0]) bounds[0] = value;
      if (value > bounds[1]) bounds[1] = value;
    endfunction

    function void lane_store_transfer(int lane, int at);
      last_progress = at;
      stores_taken[lane]++;
      if (store_owner[lane].size() > 0) begin
        operation_record owner;
        owner = store_owner[lane].pop_front();
        owner.lane_taken++;
        owner.last_lane_cycle = at;
      end else begin
        taken_ahead[lane].push_back(at);
      end
      accepted_waiting[lane].push_back(at);
      if (lane == 0 && first_store_transfer < 0 && at > core_reset_rise) first_store_transfer = at;
      if (measuring) store_cycles.push_back(at);
    endfunction

    // bank ports
    function codeword_t read_word(word_index_t index);
      if (l2.exists(index)) return l2[index];
      return model.initial_word(index);
    endfunction

    function void plant(word_index_t index, codeword_t word);
      l2[index] = word;
      model.plant(index, word);
    endfunction

    function void bank_write(int bank, logic [25:0] address, logic [71:0] word, int at);
      word_index_t index;
      element_t data;
      bit found;
      int number;
      last_progress = at;
      number = -1;
      if (measuring) write_cycles.push_back(at);
      if ($isunknown({address, word})) begin
        if (measuring) write_numbers.push_back(number);
        fail($sformatf("bank %0d write with unknown bits: address %h data %h", bank, address, word));
        return;
      end
      index = {address, 3'(bank)};
      data = word[63:0];
      if (word !== model.encode(data)) begin
        fail($sformatf("bank %0d write at %h: %h is not the codeword of its data (expected %h)",
                       bank, address, word, model.encode(data)));
      end
      l2[index] = word;
      if (core_reset_active) begin
        if (measuring) write_numbers.push_back(number);
        return;
      end
      found = 0;
      for (int i = 0; i < stores.size() && !found; i++) begin
        if (stores[i].pending.exists(index)) begin
          int position;
          position = -1;
          for (int k = 0; k < stores[i].pending[index].size(); k++) begin
            if (position < 0 && stores[i].pending[index][k] == data) position = k;
          end
          if (position >= 0) begin
            stores[i].pending[index].delete(position);
            if (stores[i].pending[index].size() == 0) stores[i].pending.delete(index);
            stores[i].pending_count--;
            stores[i].transferred++;
            stores[i].last_cycle = at;
            number = stores[i].number;
            found = 1;
            if (write_logging) begin
              bank_write_t logged;
              logged.number = stores[i].number;
              logged.address = {index, 3'b000};
              logged.bank = bank;
              logged.at = at;
              write_log.push_back(logged);
            end
            if (group_latency_check) begin
              int lane;
              lane = int'(({index, 3'b000} - {stores[i].op.base[31:3], 3'b000}) >> 3) % LANES;
              if (lane == bank) widen(local_store_latency, at - stores[i].handshake_cycle - rank(bank));
              else widen(remote_store_latency, at - stores[i].handshake_cycle - rank(bank));
            end
            if (issue_logging) begin
              issue_numbers.push_back(stores[i].number);
              issue_cycles.push_back(at - store_offset - rank(bank));
              issue_groups.push_back(int'(({index, 3'b000} - {stores[i].op.base[31:3], 3'b000}) >> 6));
              issue_sources.push_back(int'(({index, 3'b000} - {stores[i].op.base[31:3], 3'b000}) >> 3) % LANES);
              issue_destinations.push_back(bank);
            end

            // a completed store is kept until its last write
            if (stores[i].completed && stores[i].pending_count == 0) stores.delete(i);
          end
        end
      end
      if (measuring) write_numbers.push_back(number);
      if (!found) begin
        bit known;
        known = 0;
        foreach (stores[other]) begin
          if (stores[other].pending.exists(index)) known = 1;
        end
        if (known) begin
          fail($sformatf("bank %0d write at word %h (byte %08h) carries %h, which no outstanding store element holds",
                         bank, address, {index, 3'b000}, data));
        end else begin
          fail($sformatf("bank %0d write at word %h (byte %08h) with %h: no outstanding store writes that word",
                         bank, address, {index, 3'b000}, data));
        end
      end
    endfunction

    // sequencer outputs
    function void done_pulse(int id, int at);
      operation_record record;
      int delay;
      if (core_reset_active) return;
      if (in_flight[id].size() == 0) begin
        fail($sformatf("seq_done[%0d] with no operation of that id in flight", id));
        return;
      end
      record = in_flight[id].pop_front();
      done_pulses++;
      record.completed = 1;

      // A store is complete once its data is queued for the banks, so its pulse follows the last lane
      // handshake and may come before the last bank write, but no more than 8 cycles after it.
      if (record.op.store) begin
        if (record.lane_taken < record.elements) begin
          fail($sformatf("seq_done[%0d] for %s when the lanes had handed over only %0d of its elements", id,
                         record.describe(), record.lane_taken));
        end else if (at <= record.last_lane_cycle) begin
          fail($sformatf("seq_done[%0d] for %s in cycle %0d, not after its last lane handshake in cycle %0d", id,
                         record.describe(), at, record.last_lane_cycle));
        end
        if (record.pending_count > 0) return;
        foreach (stores[i]) begin
          if (stores[i] == record) begin
            stores.delete(i);
            break;
          end
        end
        if (at - record.last_cycle > 8) begin
          fail($sformatf("seq_done[%0d] for %s came %0d cycles after its last bank write (at most 8)",
                         id, record.describe(), at - record.last_cycle));
        end
        return;
      end
      if (record.transferred < record.elements) begin
        fail($sformatf("seq_done[%0d] for %s after only %0d of its elements", id, record.describe(),
                       record.transferred));
        return;
      end
      delay = at - record.last_cycle;
      if (delay < 3 || delay > 8) begin
        fail($sformatf("seq_done[%0d] for %s came %0d cycles after its last transfer (3 to 8)",
                       id, record.describe(), delay));
      end
    endfunction

    function void delivered_pulse(int lane, int at);
      int delay;
      if (core_reset_active) return;
      if (delivered_waiting[lane].size() == 0) begin
        fail($sformatf("seq_load_delivered[%0d] without a load handshake", lane));
        return;
      end
      delay = at - delivered_waiting[lane].pop_front();
      if (delay > delivered_delay_max[lane]) delivered_delay_max[lane] = delay;
      if (delay < 3 || delay > 3 + rank(lane)) begin
        fail($sformatf("seq_load_delivered[%0d] came %0d cycles after the handshake (3 to %0d)",
                       lane, delay, 3 + rank(lane)));
      end
    endfunction

    function void accepted_pulse(int lane, int at);
      int delay;
      if (core_reset_active) return;
      if (accepted_waiting[lane].size() == 0) begin
        fail($sformatf("seq_store_accepted[%0d] without a store handshake", lane));
        return;
      end
      delay = at - accepted_waiting[lane].pop_front();
      if (delay > accepted_delay_max[lane]) accepted_delay_max[lane] = delay;
      if (delay < 3 || delay > 3 + rank(lane)) begin
        fail($sformatf("seq_store_accepted[%0d] came %0d cycles after the handshake (3 to %0d)",
                       lane, delay, 3 + rank(lane)));
      end
    endfunction

    // pulses and completions that are overdue
    function void check_overdue(int at);
      if (core_reset_active) return;
      for (int id = 0; id < IDS; id++) begin
        if (in_flight[id].size() > 0) begin
          operation_record record;
          record = in_flight[id][0];
          if (record.transferred >= record.elements && at - record.last_cycle > 8) begin
            fail($sformatf("no seq_done[%0d] within 8 cycles of the last transfer of %s", id, record.describe()));
            void'(in_flight[id].pop_front());
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (delivered_waiting[lane].size() > 0 && at - delivered_waiting[lane][0] > 3 + rank(lane)) begin
          fail($sformatf("no seq_load_delivered[%0d] for the load handshake of cycle %0d",
                         lane, delivered_waiting[lane][0]));
          void'(delivered_waiting[lane].pop_front());
        end
        if (accepted_waiting[lane].size() > 0 && at - accepted_waiting[lane][0] > 3 + rank(lane)) begin
          fail($sformatf("no seq_store_accepted[%0d] for the store handshake of cycle %0d",
                         lane, accepted_waiting[lane][0]));
          void'(accepted_waiting[lane].pop_front());
        end
      end
    endfunction

    // core reset: everything in flight is lost
    function void core_reset_begin(int at, int planned_length);
      epoch++;
      core_reset_active = 1;
      core_reset_pin_low = 1;
      core_reset_fall = at;
      core_reset_planned_rise = at + planned_length;
      for (int id = 0; id < IDS; id++) begin
        for (int i = 0; i < in_flight[id].size(); i++) begin
          in_flight[id][i].abandoned = 1;
          if (in_flight[id][i].op.store) model.abandon(in_flight[id][i].journal);
        end
        in_flight[id].delete();
      end
      foreach (sequencer_queue[waiting]) begin
        if (sequencer_queue[waiting].op.store) model.abandon(sequencer_queue[waiting].journal);
      end
      sequencer_queue.delete();

      // the reset drops data still queued for a bank, also of a store already complete
      foreach (stores[i]) begin
        if (stores[i].completed) begin
          word_index_t dropped[$];
          foreach (stores[i].pending[index]) dropped.push_back(index);
          model.abandon_words(stores[i].journal, dropped);
          dropped_complete_writes += stores[i].pending_count;
        end
      end
      stores.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        expected[lane].delete();
        offers[lane].delete();
        unused_offers[lane].delete();
        delivered_waiting[lane].delete();
        accepted_waiting[lane].delete();
        store_owner[lane].delete();
        taken_ahead[lane].delete();
        expected_total[lane] = 0;
        loads_received[lane] = 0;
      end
      model.clear_counts();
    endfunction

    function void core_reset_end(int at, realtime now);
      core_reset_pin_low = 0;
      core_reset_rise = at;
      core_rise_time = now;
      first_seq_ready = -1;
      first_store_ready = -1;
      first_store_transfer = -1;
    endfunction

    // every read that the banks took has been answered, and no bank sees a request
    function bit banks_answered();
      for (int bank = 0; bank < LANES; bank++) begin
        if (bank_reads[bank] > 0 || bank_requesting[bank]) return 0;
      end
      return 1;
    endfunction

    function bit quiet();
      if (sequencer_queue.size() > 0) return 0;
      for (int id = 0; id < IDS; id++) begin
        if (in_flight[id].size() > 0) return 0;
      end
      foreach (stores[i]) begin
        if (stores[i].pending_count > 0) return 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected[lane].size() > 0) return 0;
        if (delivered_waiting[lane].size() > 0) return 0;
        if (accepted_waiting[lane].size() > 0) return 0;
      end
      return 1;
    endfunction

    function void report_state();
      string text;
      text = $sformatf("queued %0d, in flight", sequencer_queue.size());
      for (int id = 0; id < IDS; id++) begin
        text = {text, $sformatf(" %0d", in_flight[id].size())};
        if (in_flight[id].size() > 0) begin
          text = {text, $sformatf(" [%s, %0d transferred]", in_flight[id][0].describe(), in_flight[id][0].transferred)};
        end
      end
      $display("STATE [%s] cycle %0d: %s", test, cycle, text);
      foreach (stores[i]) begin
        if (stores[i].completed) begin
          $display("STATE [%s] %s complete, %0d bank writes to come", test, stores[i].describe(),
                   stores[i].pending_count);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        $display("STATE [%s] lane %0d: %0d loads due, %0d store elements to offer, %0d received, %0d taken",
                 test, lane, expected[lane].size(), offers[lane].size(), loads_received[lane], stores_taken[lane]);
      end
    endfunction

    // memory image against the model
    function void check_memory();
      word_index_t indexes[$];
      int mismatches;
      mismatches = 0;
      foreach (model.memory[index]) indexes.push_back(index);
      foreach (indexes[i]) begin
        codeword_t held;
        held = read_word(indexes[i]);
        if (!model.holds(indexes[i], held)) begin
          mismatches++;
          if (mismatches <= 10) begin
            string others;
            others = model.memory[indexes[i]].values.size() > 1 ? " or another candidate" : "";
            fail($sformatf("memory word at byte %08h (bank %0d) holds %h, expected %h%s",
                           {indexes[i], 3'b000}, indexes[i][2:0], held, model.memory[indexes[i]].values[0], others));
          end
        end
      end
      foreach (l2[written]) begin
        bit stray;
        stray = 0;
        if (!model.memory.exists(written)) stray = l2[written] != model.initial_word(written);
        if (stray) begin
          mismatches++;
          if (mismatches <= 10) begin
            fail($sformatf("memory word at byte %08h (bank %0d) was written but no store covers it",
                           {written, 3'b000}, written[2:0]));
          end
        end
      end
      if (mismatches > 0) fail($sformatf("%0d memory words differ from the model", mismatches));
      $display("NOTE [%s] memory image: %0d words compared", test, indexes.size());
    endfunction

    function void watch_gaps();
      gap_watching = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        gap_last[lane] = -1;
        gaps[lane] = 0;
      end
    endfunction

    function void list_gaps(int cycles[$], int skip_head, int skip_tail, string what);
      int count[int];
      int shown;
      shown = 0;
      for (int i = skip_head; i < cycles.size() - skip_tail; i++) count[cycles[i]]++;
      for (int at = cycles[skip_head]; at < cycles[cycles.size() - skip_tail - 1] && shown < 60; at++) begin
        if (!count.exists(at)) begin
          $display("TRACE %s cycle %0d: none", what, at);
          shown++;
        end else if (count[at] < LANES) begin
          $display("TRACE %s cycle %0d: %0d", what, at, count[at]);
          shown++;
        end
      end
    endfunction

    // Cycles in which fewer than eight elements moved, for each boundary between consecutive operations
    // of a stream. A cycle belongs to the boundary whose two operations' middle cycles enclose it.
    function void boundary_gaps(string what, int cycles[$], int numbers[$], int first, int offsets[$]);
      int moved[int];
      int low[int];
      int high[int];
      int total_cycles;
      int total_lost;
      foreach (cycles[i]) begin
        int number;
        moved[cycles[i]]++;
        number = numbers[i];
        if (number >= first && number < first + offsets.size()) begin
          if (!low.exists(number) || cycles[i] < low[number]) low[number] = cycles[i];
          if (!high.exists(number) || cycles[i] > high[number]) high[number] = cycles[i];
        end
      end
      total_cycles = 0;
      total_lost = 0;
      for (int k = 0; k + 1 < offsets.size(); k++) begin
        int start;
        int stop;
        int short_cycles;
        int lost;
        if (!low.exists(first + k) || !low.exists(first + k + 1)) begin
          fail($sformatf("%s operation %0d or %0d moved no element in the window", what, k + 1, k + 2));
          continue;
        end
        start = (low[first + k] + high[first + k]) / 2;
        stop = (low[first + k + 1] + high[first + k + 1]) / 2;
        short_cycles = 0;
        lost = 0;
        for (int at = start; at < stop; at++) begin
          int count;
          count = moved.exists(at) ? moved[at] : 0;
          if (count < LANES) begin
            short_cycles++;
            lost += LANES - count;
          end
        end
        total_cycles += short_cycles;
        total_lost += lost;
        $display("RATE %s boundary %0d, operation %0d to %0d, word offset %0d to %0d: %0d cycles with fewer than 8 elements, %0d element slots lost",
                 what, k + 1, k + 1, k + 2, offsets[k], offsets[k + 1], short_cycles, lost);
      end
      $display("RATE %s all %0d boundaries: %0d cycles with fewer than 8 elements, %0d element slots lost",
               what, offsets.size() - 1, total_cycles, total_lost);
    endfunction

    // Elements per cycle of back-to-back operations, from the first issue cycle of the first to the
    // last of the last, as the logged arrivals show them. Only the last operation's elements must
    // be on time for this to hold, since nothing follows them.
    function real stream_rate(operation_record records[$]);
      int first;
      int last;
      int elements;
      int first_number;
      int last_number;
      first = 1 << 30;
      last = -(1 << 30);
      elements = 0;
      first_number = records[0].number;
      last_number = records[records.size() - 1].number;
      foreach (records[r]) elements += records[r].elements;
      foreach (issue_numbers[i]) begin
        if (issue_numbers[i] == first_number && issue_cycles[i] < first) first = issue_cycles[i];
        if (issue_numbers[i] == last_number && issue_cycles[i] > last) last = issue_cycles[i];
      end
      if (last < first) return 0.0;
      return real'(elements) / real'(last - first + 1);
    endfunction

    // Elements of back-to-back operations, the first sent to an idle unit, that did not arrive in
    // their group's cycle, counting one group a cycle from the first operation's handshake. Gives
    // their count and the lowest and highest lateness.
    function void stream_lateness(operation_record records[$], output int late, output int bounds[2]);
      int lateness[$];
      element_lateness(records, lateness);
      late = 0;
      bounds = '{0, 0};
      foreach (lateness[i]) begin
        if (lateness[i] != 0 && lateness[i] != 1 << 20) late++;
        if (lateness[i] != 1 << 20) widen(bounds, lateness[i]);
      end
    endfunction

    // the lateness of each logged element, in log order, or 1 << 20 for one of another operation
    function void element_lateness(operation_record records[$], output int lateness[$]);
      int first;
      int group_base[int];
      int groups;
      first = records[0].handshake_cycle;
      groups = 0;
      foreach (records[r]) begin
        group_base[records[r].number] = groups;
        groups += (records[r].elements + LANES - 1) / LANES;
      end
      lateness.delete();
      foreach (issue_numbers[i]) begin
        if (group_base.exists(issue_numbers[i])) begin
          lateness.push_back(issue_cycles[i] - first - group_base[issue_numbers[i]] - issue_groups[i]);
        end else begin
          lateness.push_back(1 << 20);
        end
      end
    endfunction

    function void clear_issue_log();
      issue_numbers.delete();
      issue_cycles.delete();
      issue_groups.delete();
      issue_sources.delete();
      issue_destinations.delete();
    endfunction

    // elements per cycle over the part of a stream between skip_head and skip_tail elements from its ends
    function real rate(int cycles[$], int skip_head, int skip_tail);
      int first;
      int last;
      if (skip_tail < 1 || cycles.size() <= skip_head + skip_tail + 1) return 0.0;
      first = skip_head;
      last = cycles.size() - skip_tail;
      if (cycles[last] == cycles[first]) return 0.0;
      return real'(last - first) / real'(cycles[last] - cycles[first]);
    endfunction
  endclass

  vlsu_bench bench;

endpackage
