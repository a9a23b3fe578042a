module vlsu_test_program
  import vlsu_reference_pkg::*;
  import pulpit_vlsu_tb_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  output logic rst_n
);

  localparam int CYCLE_LIMIT = 120000;
  localparam int POWER_UP_RESET_CYCLES = 12;
  localparam int STARVED_LOAD_LIMIT = 300;
  localparam int LOAD_LATENCY_LIMIT = 26;
  localparam int LATE_ANSWER = 12;
  localparam int BANK_PAUSE = 4;
  localparam int STORE_DATA_ENTRIES = 10;

  string test = "workload";
  int seed = 1;
  int next_id = 0;

  // operations
  function automatic operation_t operation(bit store, int id, bit [31:0] base, bit [31:0] stride, int length);
    operation_t op;
    op.store = store;
    op.id = 2'(id);
    op.base = base;
    op.stride = stride;
    op.last_index = 10'(length - 1);
    return op;
  endfunction

  function automatic int take_id(int id);
    if (id >= 0) return id;
    next_id = (next_id + 1) % IDS;
    return next_id;
  endfunction

  function automatic operation_record load(bit [31:0] base, bit [31:0] stride, int length, int id = -1);
    return bench.issue(operation(0, take_id(id), base, stride, length));
  endfunction

  function automatic operation_record store(bit [31:0] base, bit [31:0] stride, int length, int id = -1,
                                            operation_record chained = null);
    return bench.issue(operation(1, take_id(id), base, stride, length), chained);
  endfunction

  // regions 1 MiB apart keep unrelated operations out of each other's hazard range
  function automatic bit [31:0] region(int number);
    return 32'h0010_0000 * (number + 1);
  endfunction

  function automatic bit [31:0] random_stride();
    int pick;
    int words;
    pick = bench.random.below(100);
    if (pick < 40) return 32'd8;
    if (pick < 48) return 32'd0;
    if (pick < 60) begin
      words = 2 * bench.random.range(0, 7) + 1;
      return bench.random.chance(50) ? 32'(8 * words) : -32'(8 * words);
    end
    if (pick < 72) begin
      words = 2 * bench.random.range(1, 8);
      return bench.random.chance(50) ? 32'(8 * words) : -32'(8 * words);
    end
    if (pick < 78) return -32'd8;
    if (pick < 84) return 32'd64;
    if (pick < 88) return 32'(bench.random.next());
    return 32'(8 * bench.random.range(-300, 300)) | 32'(bench.random.below(8));
  endfunction

  function automatic int random_length();
    int pick;
    pick = bench.random.below(100);
    if (pick < 30) return bench.random.range(1, 17);
    if (pick < 70) return bench.random.range(18, 256);
    if (pick < 92) return bench.random.range(257, 1023);
    return 1024;
  endfunction

  // a random operation in one of a few regions, so that ranges meet often
  function automatic operation_record random_operation(int regions, int first_region, operation_record previous);
    bit [31:0] base;
    bit [31:0] stride;
    int length;
    base = region(first_region + bench.random.below(regions)) + 32'(8 * bench.random.range(0, 511))
           + 32'(bench.random.below(8));
    stride = random_stride();
    length = random_length();
    if (bench.random.chance(45)) begin
      if (previous != null && !previous.op.store && bench.random.chance(30)) begin
        return store(base, stride, length, bench.random.below(IDS), previous);
      end
      return store(base, stride, length, bench.random.below(IDS));
    end
    return load(base, stride, length, bench.random.below(IDS));
  endfunction

  // waiting
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(int limit = 40000);
    int start;
    start = bench.cycle;
    while (!bench.quiet()) begin
      @(negedge clk);
      if (bench.cycle - start > limit) begin
        bench.fail($sformatf("operations still outstanding after %0d cycles", limit));
        bench.report_state();
        bench.end_run();
      end
    end
  endtask

  task automatic wait_sent();
    while (bench.sequencer_queue.size() > 0) @(negedge clk);
  endtask

  task automatic expect_seq_ready(bit level, int count, string when);
    repeat (count) begin
      @(negedge clk);
      if (bench.seq_ready_seen !== level) begin
        bench.fail($sformatf("seq_ready is %b %s", bench.seq_ready_seen, when));
        return;
      end
    end
  endtask

  // register port
  function automatic register_access queue_access(bit write, bit [3:0] index, bit [31:0] data);
    register_access access;
    access = new();
    access.write = write;
    access.index = index;
    access.wdata = data;
    bench.register_queue.push_back(access);
    return access;
  endfunction

  task automatic wait_access(register_access access);
    int start;
    start = bench.register_cycle;
    while (!access.done) begin
      @(negedge reg_clk);
      if (bench.register_cycle - start > 400) begin
        bench.fail($sformatf("register access to %0d never completed", access.index));
        bench.end_run();
      end
    end
  endtask

  task automatic read_register(bit [3:0] index, output bit [31:0] value);
    register_access access;
    access = queue_access(0, index, 0);
    wait_access(access);
    value = access.rdata;
  endtask

  task automatic write_register(bit [3:0] index, bit [31:0] value);
    register_access access;
    access = queue_access(1, index, value);
    wait_access(access);
  endtask

  task automatic expect_register(bit [3:0] index, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(index, value);
    if ((value & mask) != (expected & mask)) begin
      bench.fail($sformatf("register %0d (%s) reads %08h, expected %08h under mask %08h",
                           index, what, value, expected, mask));
    end
  endtask

  task automatic set_control(bit [31:0] value);
    write_register(CONTROL, value);
    bench.model.correct_enable = value[0];
    cycles(30);
  endtask

  task automatic check_ecc_counters(string when);
    bit [31:0] corrected;
    bit [31:0] uncorrectable;
    read_register(ECC_CORRECTED, corrected);
    read_register(ECC_UNCORRECTABLE, uncorrectable);
    $display("NOTE [%s] %s: ECC_CORRECTED %0d (model %0d to %0d), ECC_UNCORRECTABLE %0d (model %0d to %0d)",
             test, when, corrected, bench.model.corrected_low, bench.model.corrected_high,
             uncorrectable, bench.model.uncorrectable_low, bench.model.uncorrectable_high);
    if (longint'(corrected) < bench.model.corrected_low || longint'(corrected) > bench.model.corrected_high) begin
      bench.fail($sformatf("%s: ECC_CORRECTED is %0d, model %0d to %0d", when, corrected,
                           bench.model.corrected_low, bench.model.corrected_high));
    end
    if (longint'(uncorrectable) < bench.model.uncorrectable_low
        || longint'(uncorrectable) > bench.model.uncorrectable_high) begin
      bench.fail($sformatf("%s: ECC_UNCORRECTABLE is %0d, model %0d to %0d", when, uncorrectable,
                           bench.model.uncorrectable_low, bench.model.uncorrectable_high));
    end
  endtask

  task automatic clear_ecc_counters();
    write_register(ECC_CORRECTED, 32'(bench.random.next()));
    write_register(ECC_UNCORRECTABLE, 32'(bench.random.next()));
    bench.model.clear_counts();
  endtask

  // core reset in the middle of whatever is running
  task automatic core_reset(int length, int release_before = 0);
    @(negedge clk);
    rst_n = 0;
    bench.core_reset_begin(bench.cycle, length);
    bench.stimulus_hold = 1;
    repeat (length - release_before) @(negedge clk);
    bench.stimulus_hold = 0;
    repeat (release_before) @(negedge clk);
    rst_n = 1;
    bench.core_reset_end(bench.cycle, $realtime);
    bench.core_reset_active = 0;
  endtask

  // A core reset that lasts until the banks, which go on taking reads until bank_req_valid falls, have
  // answered every read at their own pace. rst_n rises a cycle after the last answer.
  task automatic core_reset_answered(int minimum, output int length);
    int start;
    int answered;
    @(negedge clk);
    rst_n = 0;
    bench.answer_through_reset = 1;
    bench.core_reset_begin(bench.cycle, minimum);
    start = bench.cycle;
    answered = 0;
    while (bench.cycle < start + minimum || answered < 2) begin
      @(negedge clk);
      answered = bench.banks_answered() ? answered + 1 : 0;
      if (bench.cycle - start > 200) begin
        bench.fail("the banks still held reads 200 cycles into the core reset");
        break;
      end
    end
    rst_n = 1;
    length = bench.cycle - start;
    bench.core_reset_end(bench.cycle, $realtime);
    bench.core_reset_active = 0;
    bench.answer_through_reset = 0;
  endtask

  // end of every run
  task automatic finish_run(bit check_counters = 1);
    bit [31:0] value;
    wait_quiet();
    cycles(20);
    expect_register(STATUS, 32'h1f, 32'h10, "idle, no id busy");
    if (check_counters) check_ecc_counters("end of run");
    read_register(BOUNCES, value);
    $display("NOTE [%s] BOUNCES %0d", test, value);
    read_register(WAIT_EVENTS, value);
    $display("NOTE [%s] WAIT_EVENTS %0d", test, value);
    for (int lane = 0; lane < LANES; lane++) begin
      if (bench.offers[lane].size() > 0) begin
        bench.fail($sformatf("lane %0d still holds %0d store elements that the unit did not take",
                             lane, bench.offers[lane].size()));
      end
    end
    if (bench.epoch == 1 && bench.handshakes != bench.done_pulses) begin
      bench.fail($sformatf("%0d operations sent, %0d seq_done pulses", bench.handshakes, bench.done_pulses));
    end
    bench.check_memory();
    bench.end_run();
  endtask

  // sec-ded vectors from tests/cases against the model's code
  task automatic check_code_vectors();
    logic [139:0] vectors[128];
    int checked;

    // an outcome of 15 marks an entry that the file did not fill
    foreach (vectors[i]) vectors[i] = {4'hf, 136'h0};
    $readmemh("tests/cases/secded_vectors.hex", vectors);
    checked = 0;
    foreach (vectors[i]) begin
      if (vectors[i][139:136] != 4'hf) begin
        lane_value_t value;
        ecc_outcome_t outcome;
        checked++;
        outcome = bench.model.decode(vectors[i][71:0], 1, value);
        if (int'(outcome) != int'(vectors[i][139:136]) || value.data != vectors[i][135:72]
            || value.error != (vectors[i][139:136] == 2)) begin
          bench.fail($sformatf("model decodes %h as outcome %0d data %h error %b, vector says %0d data %h",
                               vectors[i][71:0], outcome, value.data, value.error, vectors[i][139:136],
                               vectors[i][135:72]));
        end
        outcome = bench.model.decode(vectors[i][71:0], 0, value);
        if (value.data != vectors[i][63:0] || value.error != (vectors[i][139:136] != 0)) begin
          bench.fail($sformatf("model without correction gives %h error %b for %h", value.data, value.error,
                               vectors[i][71:0]));
        end
        if (vectors[i][139:136] == 0 && bench.model.encode(vectors[i][63:0]) != vectors[i][71:0]) begin
          bench.fail($sformatf("model codeword of %h is %h, vector says %h", vectors[i][63:0],
                               bench.model.encode(vectors[i][63:0]), vectors[i][71:0]));
        end
      end
    end
    if (checked < 100) bench.fail($sformatf("only %0d code vectors read from tests/cases", checked));
  endtask

  // an error of the given kind planted in a codeword
  function automatic codeword_t with_error(codeword_t word, int kind);
    int first;
    int second;
    first = bench.random.below(64);
    case (kind)
      1: word[first] ^= 1'b1;
      2: word[64 + first % 7] ^= 1'b1;
      3: word[71] ^= 1'b1;
      4: begin
        first = bench.random.below(72);
        second = (first + 1 + bench.random.below(71)) % 72;
        word[first] ^= 1'b1;
        word[second] ^= 1'b1;
      end
      5: begin
        // syndrome 72 with odd parity: beyond the word
        word[70] ^= 1'b1;
        word[67] ^= 1'b1;
        word[71] ^= 1'b1;
      end
      6: begin
        // three check bits: syndrome 112, odd parity
        word[70] ^= 1'b1;
        word[69] ^= 1'b1;
        word[68] ^= 1'b1;
      end
      7: begin
        word[first] ^= 1'b1;
        word[71] ^= 1'b1;
      end
      default: ;
    endcase
    return word;
  endfunction

  function automatic void plant_every_position(bit [31:0] single_base, bit [31:0] double_base);
    for (int position = 0; position < 72; position++) begin
      for (int bank = 0; bank < LANES; bank++) begin
        word_index_t index;
        codeword_t word;
        index = word_index(single_base + 32'(8 * (position * LANES + bank)));
        word = bench.model.initial_word(index);
        word[position] ^= 1'b1;
        bench.plant(index, word);
        index = word_index(double_base + 32'(8 * (position * LANES + bank)));
        word = bench.model.initial_word(index);
        word[position] ^= 1'b1;
        word[(position + 1 + bank) % 72] ^= 1'b1;
        bench.plant(index, word);
      end
    end
  endfunction

  // uncorrectable words at every even index and corrected ones between, so that the words that
  // wait on their way to a stalled lane carry both flags
  function automatic void plant_mixed_errors(bit [31:0] base, int words);
    for (int i = 0; i < words; i++) begin
      word_index_t index;
      index = word_index(base + 32'(8 * i));
      if (i % 2 == 0) bench.plant(index, with_error(bench.model.initial_word(index), 4));
      else if (i % 4 == 1) bench.plant(index, with_error(bench.model.initial_word(index), 1));
    end
  endfunction

  function automatic void plant_uncorrectable(bit [31:0] base, int words);
    for (int i = 0; i < words; i++) begin
      word_index_t index;
      index = word_index(base + 32'(8 * i));
      bench.plant(index, with_error(bench.model.initial_word(index), 4));
    end
  endfunction

  function automatic void plant_errors(bit [31:0] base, int words);
    for (int i = 0; i < words; i++) begin
      word_index_t index;
      index = word_index(base + 32'(8 * i));
      // kinds rotate across banks, so every bank sees every kind
      if ((i + i / 8) % 8 != 0) bench.plant(index, with_error(bench.model.initial_word(index), (i + i / 8) % 8));
    end
  endfunction

  // A stalled lane fed from two banks at once. The first bank holds twelve of the lane's elements;
  // the second stops only once the first load has passed it and then holds twelve of the next
  // load's. Let go together, both feed the lane while only the skew buffer drains its landing
  // buffer. For lane 2 from banks 1 and 3 the elements come one hop away on either leg, two a
  // cycle, and some must go round again. For lane 0 from bank 3 and its own bank the ring has the
  // landing buffer first, so the local words wait in the bank port; a first load fills the lane's
  // output beforehand, and the own bank goes lag cycles after bank 3, whose words take three hops.
  // Half the words are uncorrectable, so the error flag has to survive every such wait.
  task automatic bounce_pattern(int first_region, output int bounced, input int lane = 2,
                                int first_bank = 1, int second_bank = 3, int prefill = 0, int lag = 0);
    bit [31:0] first_count;
    bit [31:0] last_count;
    bench.all_ready();
    read_register(BOUNCES, first_count);
    plant_mixed_errors(region(first_region), 12 * LANES + LANES);
    plant_mixed_errors(region(first_region + 1), 12 * LANES + LANES);
    bench.lane_load_hold[lane] = 1;
    if (prefill > 0) void'(load(region(first_region + 2) + 32'((lane + 1) % LANES * 8), 8, prefill * LANES));
    bench.bank_hold[first_bank] = 1;
    void'(load(region(first_region) + 32'((first_bank - lane + LANES) % LANES * 8), 8, 12 * LANES));
    wait_sent();
    cycles(60);
    bench.bank_hold[second_bank] = 1;
    void'(load(region(first_region + 1) + 32'((second_bank - lane + LANES) % LANES * 8), 8, 12 * LANES));
    wait_sent();
    cycles(60);
    bench.bank_hold[first_bank] = 0;
    cycles(lag);
    bench.bank_hold[second_bank] = 0;
    cycles(100);
    bench.lane_load_hold[lane] = 0;
    wait_quiet();
    cycles(20);
    read_register(BOUNCES, last_count);
    bounced = int'(last_count - first_count);
    $display("NOTE [%s] lane %0d fed from banks %0d and %0d: BOUNCES rose by %0d", test, lane, first_bank,
             second_bank, bounced);
  endtask

  // A lane's command queue filled behind a store whose data waits for its slot. Bank 3 holds 24 of
  // lane 5's load elements, which take slot 5 past slice 4 once it is let go. The first store's
  // elements from lane 4 go to bank 5 and wait for that slot, and the second store's commands for
  // lane 4 queue behind them until the queue is full. With wait_limit 0 issue does not pause. The 19
  // groups stored first leave the queue's pointers where it fills at entry 22, which no other run reaches.
  task automatic command_queue_fill(int first_region);
    bench.all_ready();
    set_control(32'h01);
    void'(store(region(first_region), 8, 19 * LANES));
    wait_quiet();
    bench.bank_hold[3] = 1;
    void'(load(region(first_region + 1) + 32'(6 * 8), 8, 24 * LANES));
    wait_sent();
    cycles(60);
    void'(store(region(first_region + 2) + 32'(1 * 8), 8, 3 * LANES));
    void'(store(region(first_region + 3) + 32'(2 * 8), 8, 30 * LANES));
    wait_sent();
    cycles(8);
    bench.bank_hold[3] = 0;
    wait_quiet();
    set_control(CONTROL_RESET);
  endtask

  // A short load ahead of a full-rate stream of stores that fills the data ring. On time, its elements
  // never meet the store data in a slot. A bank that answers the load late makes its words late, and
  // they then wait for slots that the store data fills.
  task automatic starvation_pattern(int first_region, int stores, output int load_cycles,
                                    input int probe_offset = 2, int probe_length = 8, int store_offset = 5,
                                    int late_bank = -1, int late_cycles = 0);
    operation_record probe;
    bench.all_ready();
    if (late_bank >= 0) bench.bank_delay[late_bank] = late_cycles;
    probe = load(region(first_region) + 32'(probe_offset * 8), 8, probe_length);
    for (int i = 0; i < stores; i++) begin
      void'(store(region(first_region + 1 + i) + 32'(store_offset * 8), 8, 1024));
    end
    wait_quiet();
    bench.all_ready();
    load_cycles = probe.last_cycle - probe.handshake_cycle;
  endtask

  // Isolated groups on an idle unit: a lane of rank r receives from every bank, its own included,
  // 21 + r cycles after the handshake, and store data reaches a bank of rank r after one common
  // delay plus r, from every lane. Three rounds of the eight alignments use every bank-queue and
  // command-queue entry in turn.
  task automatic isolated_groups(int first_region);
    bench.all_ready();
    bench.clear_latency();
    bench.group_latency_check = 1;
    for (int round = 0; round < 3; round++) begin
      for (int offset = 0; offset < LANES; offset++) begin
        void'(load(region(first_region) + 32'(round * 'h1000 + offset * 'h100 + offset * 8), 8, LANES));
        wait_quiet();
        cycles(4);
      end
    end
    for (int round = 0; round < 3; round++) begin
      for (int offset = 0; offset < LANES; offset++) begin
        for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, 1);
        cycles(12);
        void'(store(region(first_region + 1) + 32'(round * 'h1000 + offset * 'h100 + offset * 8), 8, LANES));
        wait_quiet();
        cycles(4);
      end
    end
    bench.group_latency_check = 0;
    $display("NOTE [%s] isolated groups, cycles less the destination's rank: remote loads %0d to %0d, local loads %0d to %0d; remote stores reach the bank after %0d to %0d, local stores %0d to %0d",
             test, bench.remote_load_latency[0], bench.remote_load_latency[1], bench.local_load_latency[0],
             bench.local_load_latency[1], bench.remote_store_latency[0], bench.remote_store_latency[1],
             bench.local_store_latency[0], bench.local_store_latency[1]);
    if (bench.remote_load_latency[0] != 21 || bench.remote_load_latency[1] != 21) begin
      bench.fail($sformatf("remote load elements took %0d to %0d cycles beyond the lane's rank, not 21",
                           bench.remote_load_latency[0], bench.remote_load_latency[1]));
    end
    if (bench.local_load_latency[0] != 21 || bench.local_load_latency[1] != 21) begin
      bench.fail($sformatf("local load elements took %0d to %0d cycles beyond the lane's rank, not 21",
                           bench.local_load_latency[0], bench.local_load_latency[1]));
    end
    if (bench.remote_store_latency[0] != bench.remote_store_latency[1]
        || bench.local_store_latency[0] != bench.local_store_latency[1]
        || bench.local_store_latency[0] != bench.remote_store_latency[0]) begin
      bench.fail($sformatf("store elements reached their banks %0d to %0d cycles (remote) and %0d to %0d (local) beyond the bank's rank, not one common delay",
                           bench.remote_store_latency[0], bench.remote_store_latency[1],
                           bench.local_store_latency[0], bench.local_store_latency[1]));
    end
  endtask

  // Back-to-back stores and then loads of 10 groups, the shortest at full rate, through every change
  // of word offset. No word is due with more than one other at a slice, so every element arrives
  // in its group's cycle, one group a cycle from the first.
  task automatic every_rotation_change(int first_region);
    int order[57] = '{0, 1, 0, 2, 0, 3, 0, 4, 0, 5, 0, 6, 0, 7, 1, 2, 1, 3, 1, 4, 1, 5, 1, 6, 1, 7, 2, 3, 2, 4,
                      2, 5, 2, 6, 2, 7, 3, 4, 3, 5, 3, 6, 3, 7, 4, 5, 4, 6, 4, 7, 5, 6, 5, 7, 6, 7, 0};
    calibrate_store_offset(first_region + 2);
    for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, STORE_BUFFER_ELEMENTS);
    cycles(STORE_BUFFER_ELEMENTS + 20);
    for (int kind = 1; kind >= 0; kind--) begin
      operation_record records[$];
      int late;
      int bounds[2];
      string kinds;
      kinds = kind ? "stores" : "loads";
      bench.all_ready();
      bench.clear_issue_log();
      bench.issue_logging = 1;
      foreach (order[i]) begin
        bit [31:0] base;
        base = region(first_region + kind) + 32'(i * 'h1000 + order[i] * 8);
        if (kind) records.push_back(store(base, 8, 10 * LANES));
        else records.push_back(load(base, 8, 10 * LANES));
      end
      wait_quiet();
      bench.issue_logging = 0;
      bench.stream_lateness(records, late, bounds);
      $display("NOTE [%s] %0d %s of 10 groups through every change of word offset: %0d elements off their group's cycle, by %0d to %0d",
               test, records.size(), kinds, late, bounds[0], bounds[1]);
      if (late != 0) begin
        bench.fail($sformatf("%0d elements of back-to-back %s of 10 groups arrived off their group's cycle, by %0d to %0d cycles",
                             late, kinds, bounds[0], bounds[1]));
      end
    end
  endtask

  // Every bank keeps its first request of a load waiting for BANK_PAUSE cycles, at each word offset.
  // The requests behind it wait as long in the bank queue, and the due counts fall meanwhile, so
  // the hold absorbs the wait: each element arrives max(0, BANK_PAUSE - hold) cycles after its
  // cycle on an idle unit, 21 + rank after the handshake for the first group.
  task automatic bank_pause_absorbed(int first_region);
    for (int offset = 0; offset < LANES; offset++) begin
      operation_record records[$];
      int lateness[$];
      int late;
      bench.all_ready();
      for (int bank = 0; bank < LANES; bank++) bench.bank_pause[bank] = BANK_PAUSE;
      bench.clear_issue_log();
      bench.issue_logging = 1;
      records.push_back(load(region(first_region) + 32'(offset * 'h1000 + offset * 8), 8, 16 * LANES));
      wait_quiet();
      bench.issue_logging = 0;
      bench.element_lateness(records, lateness);
      late = 0;
      foreach (lateness[i]) begin
        int expected;
        expected = BANK_PAUSE - hold(bench.issue_sources[i], bench.issue_destinations[i]);
        if (expected < 0) expected = 0;
        if (lateness[i] != 0) late++;
        if (lateness[i] != expected) begin
          bench.fail($sformatf("word offset %0d: element of group %0d from bank %0d to lane %0d came %0d cycles late after its bank's pause of %0d, not %0d",
                               offset, bench.issue_groups[i], bench.issue_sources[i], bench.issue_destinations[i],
                               lateness[i], BANK_PAUSE, expected));
        end
      end
      $display("NOTE [%s] word offset %0d, every bank paused %0d cycles at its first request: %0d of %0d elements late",
               test, offset, BANK_PAUSE, late, records[0].elements);
    end

    // In a unit-stride stream a word that left its buffer early still waits for the lane's earlier
    // elements. Elements that meet on one bank leave one a cycle in element order, and a lane's
    // elements of such a load are eight cycles apart, so here every element shows its own time.
    // None may come early. Where the pause makes more than two of the bank's words due in a cycle,
    // the slice sends two a cycle, so the words may take up to three cycles more. A load of 56
    // elements takes each lane's requests through every fourth entry of the bank queue, so the
    // lanes together use every entry. The pause leaves one cycle of a hold unused: it is one less
    // than the bank's hold towards the other half (6 - 2 * rank), and the far banks, whose hold
    // across is 0, pause 5, 3 and 1 cycles, one less than their holds towards the spine.
    for (int bank = 0; bank < LANES; bank++) begin
      int pauses[$];
      if (rank(bank) == 3) pauses = '{5, 3, 1};
      else pauses = '{5 - 2 * rank(bank)};
      foreach (pauses[p]) begin
        operation_record records[$];
        int lateness[$];
        bench.all_ready();
        bench.bank_pause[bank] = pauses[p];
        bench.clear_issue_log();
        bench.issue_logging = 1;
        records.push_back(load(region(first_region + 1) + 32'((bank * 4 + p) * 'h1000 + bank * 8), 64, 7 * LANES));
        wait_quiet();
        bench.issue_logging = 0;
        bench.element_lateness(records, lateness);
        foreach (lateness[i]) begin
          int expected;
          int element;
          expected = pauses[p] - hold(bank, bench.issue_destinations[i]);
          if (expected < 0) expected = 0;
          element = LANES * bench.issue_groups[i] + bench.issue_destinations[i];
          if (lateness[i] + bench.issue_groups[i] - element < expected
              || lateness[i] + bench.issue_groups[i] - element > expected + 3) begin
            bench.fail($sformatf("bank %0d, paused %0d cycles, element %0d to lane %0d of a load that meets on the bank: %0d cycles late, not %0d to %0d",
                                 bank, pauses[p], element, bench.issue_destinations[i],
                                 lateness[i] + bench.issue_groups[i] - element, expected, expected + 3));
          end
        end
      end
    end
  endtask

  // Back-to-back unit-stride strips at contiguous addresses, every lane and bank ready. Each strip
  // sends one operation of each entry of kinds on the array that arrays names, and array a starts at
  // word offset offsets[a] of region first_region + a. The lanes fill their store buffers with the
  // store data beforehand. Gives the elements per cycle from the first issue to the last, the cycles
  // in that window that issued no group, and the wait events counted.
  task automatic strips(string name, bit kinds[$], int arrays[$], int offsets[$], int count, int length,
                        int first_region, output real elements_per_cycle, output int idle, output int waits);
    operation_record records[$];
    int first_issue[int];
    int last_issue[int];
    bit [31:0] value;
    int store_elements;
    int first;
    int last;
    bench.all_ready();
    store_elements = 0;
    foreach (kinds[k]) store_elements += kinds[k] ? count * length : 0;
    for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, store_elements / LANES);
    cycles(store_elements > 0 ? 200 : 20);
    write_register(WAIT_EVENTS, 0);
    bench.clear_issue_log();
    bench.issue_logging = 1;
    for (int strip = 0; strip < count; strip++) begin
      foreach (kinds[k]) begin
        bit [31:0] base;
        base = region(first_region + arrays[k]) + 32'(8 * offsets[arrays[k]] + 8 * strip * length);
        if (kinds[k]) records.push_back(store(base, 8, length));
        else records.push_back(load(base, 8, length));
      end
    end
    wait_quiet();
    bench.issue_logging = 0;
    cycles(20);
    read_register(WAIT_EVENTS, value);
    waits = int'(value);
    elements_per_cycle = bench.stream_rate(records);

    // Issue window of each operation as the arrivals show it. A store's window also holds the wait
    // of its data in the bank queues behind the reads of the loads after it, so only the first and
    // the last operation's ends count for the stream.
    foreach (bench.issue_numbers[i]) begin
      int number;
      number = bench.issue_numbers[i];
      if (!first_issue.exists(number) || bench.issue_cycles[i] < first_issue[number]) first_issue[number] = bench.issue_cycles[i];
      if (!last_issue.exists(number) || bench.issue_cycles[i] > last_issue[number]) last_issue[number] = bench.issue_cycles[i];
    end
    if (bench.trace) begin
      foreach (records[r]) begin
        $display("TRACE %s %s issued in cycles %0d to %0d", name, records[r].describe(),
                 first_issue.exists(records[r].number) ? first_issue[records[r].number] : -1,
                 last_issue.exists(records[r].number) ? last_issue[records[r].number] : -1);
      end
    end
    first = records[0].number;
    last = records[records.size() - 1].number;
    idle = -1;
    if (first_issue.exists(first) && last_issue.exists(last)) begin
      idle = last_issue[last] - first_issue[first] + 1 - count * kinds.size() * length / LANES;
    end
    $display("FIGURE %s_elements_per_cycle %0.3f", name, elements_per_cycle);
    $display("FIGURE %s_idle_cycles %0d", name, idle);
    $display("FIGURE %s_wait_events %0d", name, waits);
  endtask

  task automatic check_strips(string what, real rate, int idle, int waits);
    if (rate != 8.0 || idle != 0) begin
      bench.fail($sformatf("%s: %0.3f elements per cycle, %0d cycles without an issue between the first group and the last, not 8 without a gap",
                           what, rate, idle));
    end
    if (waits != 0) bench.fail($sformatf("%s: WAIT_EVENTS %0d with every element on time", what, waits));
  endtask

  // run 1: sustained rate, latency and credit return
  task automatic test_workload();
    int load_offsets[16] = '{0, 1, 2, 3, 4, 5, 6, 7, 1, 0, 3, 2, 5, 4, 7, 6};
    int store_offsets[12] = '{3, 5, 0, 7, 2, 6, 1, 4, 0, 1, 7, 0};
    real spaced_load_rate;
    real spaced_store_rate;
    real load_rate;
    real store_rate;
    real lane_store_rate;
    real write_rate;
    real rate;
    int idle;
    int waits;
    int lengths[2] = '{80, 1024};
    int latency[2];
    int worst_latency;
    int credit_return;
    bit [31:0] bounces;
    operation_record probe;
    int first_load;
    int first_store;
    int offsets[$];

    bench.all_ready();
    bench.measuring = 1;
    foreach (load_offsets[i]) begin
      operation_record record;
      record = load(32'h0100_0000 + 32'(i * 'h4000 + load_offsets[i] * 8), 8, 1024);
      if (i == 0) first_load = record.number;
    end
    wait_quiet();
    // every lane has met its farthest bank in the first eight loads, so the window starts after them
    spaced_load_rate = bench.rate(bench.load_cycles, 8 * 1024, 1024);
    if (bench.trace) bench.list_gaps(bench.load_cycles, 8 * 1024, 1024, "load handshakes");

    foreach (store_offsets[i]) begin
      operation_record record;
      record = store(32'h0200_0000 + 32'(i * 'h4000 + store_offsets[i] * 8), 8, 1024);
      if (i == 0) first_store = record.number;
    end
    wait_quiet();
    // the store buffers can hide a slower write side from the lanes, so the unit's store rate is
    // the lower of the lane-port rate and the rate of writes into the banks
    lane_store_rate = bench.rate(bench.store_cycles, 4 * 1024, 1024);
    write_rate = bench.rate(bench.write_cycles, 4 * 1024, 1024);
    spaced_store_rate = (write_rate < lane_store_rate) ? write_rate : lane_store_rate;
    if (bench.trace) bench.list_gaps(bench.write_cycles, 4 * 1024, 1024, "bank writes");
    bench.measuring = 0;

    // where the streams lose their rate: loads at the lane ports, stores as bank writes
    foreach (load_offsets[i]) offsets.push_back(load_offsets[i]);
    bench.boundary_gaps("load", bench.load_cycles, bench.load_numbers, first_load, offsets);
    offsets.delete();
    foreach (store_offsets[i]) offsets.push_back(store_offsets[i]);
    bench.boundary_gaps("store", bench.write_cycles, bench.write_numbers, first_store, offsets);

    for (int i = 0; i < 12; i += 3) begin
      void'(load(32'h0200_0000 + 32'(i * 'h4000 + store_offsets[i] * 8), 8, 1024));
    end
    void'(store(32'h0200_0000 + 32'(5 * 'h4000 + 6 * 8), 8, 1024));
    void'(load(32'h0200_0000 + 32'(5 * 'h4000 + 6 * 8), 8, 1024));
    wait_quiet();

    // Contiguous strips of 80 and 1024 elements: loads alone, stores alone, and y = a * x + y (load
    // x, load y, store y). Each rate figure is the lowest over the streams of its kind. The strip
    // loop moves loads and stores in one stream, so its rate counts in both.
    calibrate_store_offset(60);
    load_rate = spaced_load_rate;
    store_rate = spaced_store_rate;
    strips("strips_load_80", '{0}, '{0}, '{1}, 12, 80, 61, rate, idle, waits);
    if (rate < load_rate) load_rate = rate;
    strips("strips_load_1024", '{0}, '{0}, '{6}, 2, 1024, 62, rate, idle, waits);
    if (rate < load_rate) load_rate = rate;
    strips("strips_store_80", '{1}, '{0}, '{0}, 12, 80, 63, rate, idle, waits);
    if (rate < store_rate) store_rate = rate;
    strips("strips_store_1024", '{1}, '{0}, '{5}, 2, 1024, 64, rate, idle, waits);
    if (rate < store_rate) store_rate = rate;
    foreach (lengths[i]) begin
      strips($sformatf("strips_axpy_%0d", lengths[i]), '{0, 0, 1}, '{0, 1, 1}, '{2, 7}, lengths[i] == 80 ? 12 : 2,
             lengths[i], 65 + 2 * i, rate, idle, waits);
      if (rate < load_rate) load_rate = rate;
      if (rate < store_rate) store_rate = rate;
    end

    // idle unit: bank 0 to lane 7, then bank 7 to lane 0
    cycles(20);
    bench.first_valid[7] = -1;
    probe = load(32'h0300_0008, 8, 8);
    wait_quiet();
    latency[0] = bench.first_valid[7] - probe.handshake_cycle;
    cycles(20);
    bench.first_valid[0] = -1;
    probe = load(32'h0300_0138, 8, 1);
    wait_quiet();
    latency[1] = bench.first_valid[0] - probe.handshake_cycle;
    worst_latency = (latency[0] > latency[1]) ? latency[0] : latency[1];
    credit_return = bench.delivered_delay_max[0];
    if (bench.delivered_delay_max[7] > credit_return) credit_return = bench.delivered_delay_max[7];

    cycles(20);
    read_register(BOUNCES, bounces);
    $display("NOTE [%s] latency bank 0 to lane 7: %0d, bank 7 to lane 0: %0d",
             test, latency[0], latency[1]);
    $display("FIGURE load_elements_per_cycle %0.3f", load_rate);
    $display("FIGURE store_elements_per_cycle %0.3f", store_rate);
    $display("FIGURE spaced_load_elements_per_cycle %0.3f", spaced_load_rate);
    $display("FIGURE spaced_store_elements_per_cycle %0.3f", spaced_store_rate);
    $display("FIGURE store_lane_elements_per_cycle %0.3f", lane_store_rate);
    $display("FIGURE store_bank_elements_per_cycle %0.3f", write_rate);
    $display("FIGURE load_latency_cycles %0d", worst_latency);
    $display("FIGURE credit_return_cycles %0d", credit_return);
    $display("FIGURE bounces %0d", bounces);
    // the rate, latency and credit targets are held by the sign-off's goals on
    // these figures, so a miss is reported here and the run still gives the
    // activity that coverage, mutants and power need
    if (load_rate < 8.0) $display("NOTE [%s] load rate %0.3f elements per cycle, below the target of 8.0", test, load_rate);
    if (store_rate < 8.0) $display("NOTE [%s] store rate %0.3f elements per cycle, below the target of 8.0", test, store_rate);
    if (worst_latency > 26) $display("NOTE [%s] load latency %0d cycles, above the limit of 26", test, worst_latency);
    if (credit_return > 6) $display("NOTE [%s] credit return %0d cycles, above the limit of 6", test, credit_return);
    if (bounces != 0) bench.fail($sformatf("BOUNCES is %0d after unit-stride traffic with every lane and bank ready",
                                           bounces));
    finish_run();
  endtask

  // run 2: strides, stride 0, bank conflicts, the top of the address space
  task automatic test_strides();
    bit [31:0] strides[$] = '{32'd0, 32'd8, -32'd8, 32'd16, -32'd16, 32'd24, -32'd24, 32'd32, 32'd48,
                             32'd56, 32'd64, -32'd64, 32'd72, 32'd128, 32'd1016, -32'd8000, 32'h0010_0000,
                             32'h2000_0000, 32'h8000_0000, 32'hffff_fff8, 32'd13, 32'd7, 32'hffff_ffff,
                             32'd40, -32'd48};
    bench.all_ready();
    foreach (strides[i]) begin
      bit [31:0] base;
      int length;
      base = region(i) + 32'(8 * bench.random.range(0, 63)) + 32'(bench.random.below(8));
      length = (i % 5 == 4) ? 1024 : bench.random.range(1, 200);
      void'(store(base, strides[i], length));
      void'(load(base, strides[i], length));
      void'(load(base - 32'd64, 8, 64));
    end

    // stride 0: the word keeps one of the stored values, and every load element gets the word
    void'(store(region(40) + 32'h28, 0, 16));
    void'(load(region(40) + 32'h28, 0, 8));
    void'(load(region(40), 8, 16));

    // near the top of the address space, and ranges that wrap past 2^32
    void'(store(32'hffff_ff00, 8, 100));
    void'(load(32'hffff_fe00, 8, 80));
    void'(load(32'h0000_0000, 8, 80));
    void'(store(32'h0000_0010, -32'd8, 40));
    void'(load(32'hffff_ff00, 8, 64));
    void'(load(32'h0000_0000, 8, 8));
    void'(store(32'hffff_fff8, 32'h2000_0000, 24));
    void'(load(32'hffff_fff8, 32'h2000_0000, 16));
    void'(store(32'hffff_e000, 32'd24, 1024));
    void'(load(32'hffff_e000, 32'd24, 1024));
    void'(load(32'hfffe_0000, 32'd8, 1024));
    wait_quiet();

    // bank conflicts under lane stalls
    bench.back_pressure(60, 80, 100, 0, 0);
    for (int words = 2; words <= 16; words += 2) begin
      void'(load(region(50 + words), 32'(8 * words), 256));
      void'(store(region(50 + words) + 32'h400, -32'(8 * words), 128));
    end
    wait_quiet();
    finish_run();
  endtask

  // run 3: lengths 1 to 17, and store data offered ahead of the stores
  task automatic test_lengths();
    bench.all_ready();

    // the unit holds 128 unused store elements per lane, and no more
    for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, 130);
    cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      if (bench.stores_taken[lane] != STORE_BUFFER_ELEMENTS) begin
        bench.fail($sformatf("lane %0d: the unit took %0d store elements with no store sent (expected %0d)",
                             lane, bench.stores_taken[lane], STORE_BUFFER_ELEMENTS));
      end
    end

    for (int length = 1; length <= 17; length++) begin
      void'(load(region(1) + 32'(length * 'h400 + 8 * bench.random.below(8)), 8, length));
    end
    for (int length = 1; length <= 17; length++) begin
      void'(store(region(2) + 32'(length * 'h400 + 8 * bench.random.below(8)), 8, length));
    end
    for (int length = 1; length <= 17; length++) begin
      void'(load(region(3) + 32'(length * 'h400 + 8 * bench.random.below(8)), 8, length));
      void'(store(region(4) + 32'(length * 'h400 + 8 * bench.random.below(8)), 8, length));
    end
    void'(load(region(5) + 32'h28, 8, 12));
    void'(load(region(5) + 32'h800, 8, 20));
    void'(store(region(6) + 32'h18, 8, 1024));
    wait_quiet();

    for (int length = 1; length <= 17; length++) begin
      void'(load(region(2) + 32'(length * 'h400), 8, 24));
      void'(load(region(4) + 32'(length * 'h400), 8, 24));
    end
    void'(load(region(6), 8, 1024));
    bench.back_pressure(50, 50, 70, 2, 30);
    for (int length = 17; length >= 1; length--) begin
      void'(store(region(7) + 32'(length * 'h100 + 8 * bench.random.below(8)), 8, length));
      void'(load(region(7) + 32'(length * 'h100), 8, 18));
    end
    wait_quiet();
    isolated_groups(60);
    every_rotation_change(64);
    bank_pause_absorbed(68);
    finish_run();
  endtask

  // Every bank is held while its queue fills, so that the order inside the queue decides alone. In
  // the first round of a pair a store of twelve groups waits ahead of a load of the same words:
  // each request waits for the older data of its own word, and the load returns the stored values.
  // In the second the data of a store of ten groups waits ahead of a load of its last group, then
  // come a load of nine groups and a store to those nine groups' words. The older data leaves
  // while the first load waits for it, and the newer store's data must stay behind every request
  // of the second load, which returns the old values. A pair takes 22 requests into every bank queue, so over
  // five pairs the requests of each kind of round pass through every entry.
  task automatic held_queue_order(int first_region);
    for (int round = 0; round < 5; round++) begin
      operation_record first;
      operation_record last;
      bit [31:0] base;
      base = region(first_region) + 32'(round * 'h1_0000);
      bench.all_ready();
      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 1;
      first = store(base, 8, 12 * LANES);
      void'(load(base, 8, 12 * LANES));
      while (!first.completed) @(negedge clk);
      cycles(25);
      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 0;
      wait_quiet();

      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 1;
      void'(store(base + 32'h4000, 8, 10 * LANES));
      void'(load(base + 32'h4000 + 32'(9 * LANES * 8), 8, LANES));
      void'(load(base + 32'h8000, 8, 9 * LANES));
      last = store(base + 32'h8000, 8, 9 * LANES);
      while (!last.completed) @(negedge clk);
      cycles(2);
      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 0;
      wait_quiet();
    end
  endtask

  // run 4: ordering between operations
  task automatic test_ordering();
    operation_record first;
    int first_handshakes;
    bit [31:0] base;
    bit [31:0] value;
    int offsets[16] = '{1, 0, 0, 1, 7, 0, 0, 7, 3, 4, 4, 3, 2, 6, 6, 2};
    int slow_banks[2] = '{0, 5};
    real rate;
    int idle;
    int waits;
    bench.all_ready();

    // load, dependent store, load of the stored range, and a second store behind the first
    first = load(region(1) + 32'h18, 8, 64);
    void'(store(region(2) + 32'h28, 8, 64, -1, first));
    void'(store(region(2) + 32'h28 + 32'h80, 8, 64));
    void'(load(region(2) + 32'h28, 8, 128));
    wait_quiet();

    // disjoint stores meeting on bank 0, then a load of the first one's word on bank 0
    for (int round = 0; round < 4; round++) begin
      base = region(3 + round) + 32'h08;
      void'(store(base, 8, 8));
      void'(store(region(8 + round), 8, 8));
      void'(load(base + 32'h38, 8, 1));
      void'(load(base, 8, 8));
    end
    wait_quiet();

    // a store right behind a load of the same bank: the load returns the old word
    for (int hit = 0; hit < 8; hit++) begin
      base = region(12 + hit) + 32'(8 * bench.random.below(8));
      void'(load(base, 64, 8));
      void'(store(base + 32'd448 - 32'(8 * hit), 8, 8));
      void'(load(base, 64, 8));
    end
    wait_quiet();

    // The message model's case: a load of a word whose request waits at a slow bank behind eight reads
    // outstanding, then a store to that word, whose data reaches the bank queue behind the request.
    // The data must not leave ahead of the request, so the load returns the old value.
    foreach (slow_banks[i]) begin
      bench.all_ready();
      bench.bank_delay[slow_banks[i]] = 40;
      base = region(70 + i) + 32'(8 * slow_banks[i]);
      void'(load(base, 64, 2 * LANES));
      void'(store(base + 32'(15 * 64), 64, 1));
      void'(load(base + 32'(15 * 64), 64, 1));
      wait_quiet();
    end

    // The same at every bank at once, with store data of another word queued ahead of the load's
    // request and another load's request between them. The data leaves while that request waits
    // for the read limits, and then no data ahead of the load's request is left, so the store to
    // its word that arrives next must still wait for it. The first load of 16 groups keeps the read
    // limits full until then, and a load of one to seven groups before each round takes the
    // requests through different bank-queue entries.
    for (int round = 0; round < 4; round++) begin
      bench.all_ready();
      void'(load(region(76) + 32'(round * 'h8000 + 'h4000), 8, (2 * round + 1) * LANES));
      wait_quiet();
      for (int bank = 0; bank < LANES; bank++) bench.bank_delay[bank] = 40;
      base = region(76) + 32'(round * 'h8000);
      void'(load(base, 8, 16 * LANES, 0));
      void'(store(base + 32'h1000, 8, LANES, 1));
      wait_sent();
      cycles(40);

      // the second store takes the first's id, which is free once its data is queued, and not the
      // id of the slow load, which would hold it until every read has returned
      void'(load(base + 32'h3000, 8, LANES, 2));
      void'(load(base + 32'h2000, 8, LANES, 3));
      void'(store(base + 32'h2000, 8, LANES, 1));
      void'(load(base + 32'h2000, 8, LANES, 2));
      wait_quiet();
    end
    bench.all_ready();

    // A load of a store's last groups while their data still waits in the bank queues behind another
    // load's requests. Each request waits for the older data of its word, so the load returns the
    // store's values.
    void'(store(region(74) + 32'h18, 8, 32 * LANES));
    void'(load(region(75) + 32'h08, 8, 32 * LANES));
    void'(load(region(74) + 32'h18 + 32'(16 * LANES * 8), 8, 16 * LANES));
    wait_quiet();
    held_queue_order(80);

    // ids used again while an operation of that id is in flight
    void'(load(region(21), 8, 1024, 1));
    void'(load(region(22), 8, 1, 1));
    void'(store(region(23), 8, 8, 1));
    void'(load(region(23), 8, 8, 1));
    void'(store(region(24), 8, 1024, 2));
    void'(load(region(24) + 32'h1ff8, 8, 1, 2));
    void'(store(region(31), 8, 512, 3));
    void'(store(region(32), 8, 8, 3));
    void'(load(region(31) + 32'hff8, 8, 1, 0));
    void'(load(region(25), 8, 300, 3));
    void'(store(region(25), 8, 300, 3));
    void'(store(region(31), 8, 512, 3));
    void'(store(region(32), 8, 8, 3));
    void'(load(region(31) + 32'hff8, 8, 1, 0));
    void'(load(region(25), 8, 300, 3));
    wait_quiet();
    bench.lane_load_hold[5] = 1;
    void'(load(region(26), 8, 200, 0));
    void'(load(region(27), 8, 16, 0));
    void'(store(region(27), 8, 16, 0));
    cycles(200);
    bench.lane_load_hold[5] = 0;
    wait_quiet();

    // the queue holds four operations behind one whose id is busy, and takes no fifth; seq_ready
    // stays low while it is full, with seq_valid low and then high
    for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 1;
    first_handshakes = bench.handshakes;
    void'(load(region(33), 8, 64, 0));
    for (int i = 0; i < 4; i++) void'(load(region(34) + 32'(i * 'h100), 8, 8, 0));
    wait_sent();
    cycles(10);
    expect_seq_ready(0, 30, "with the queue full and seq_valid low");
    void'(load(region(34) + 32'h400, 8, 8, 0));
    expect_seq_ready(0, 30, "with the queue full and seq_valid high");
    if (bench.handshakes - first_handshakes != 5) begin
      bench.fail($sformatf("with id 0 busy the sequencer link took %0d of 6 operations (expected 5)",
                           bench.handshakes - first_handshakes));
    end
    for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 0;
    wait_quiet();
    expect_seq_ready(1, 30, "with the queue empty and seq_valid low");

    // load at offset 1, then a store at offset 3 chained to it: the store data crosses the load's slots
    first = load(region(28) + 32'h08, 8, 1024);
    void'(store(region(29) + 32'h18, 8, 1024, -1, first));
    void'(load(region(29) + 32'h18, 8, 1024));
    wait_quiet();

    // From remote banks to the own bank: the own bank's elements come sooner and land beside the
    // last remote ones, and every lane still takes one element a cycle across the change.
    for (int offset = 1; offset < LANES; offset++) begin
      bench.watch_gaps();
      void'(load(region(40 + offset) + 32'(offset * 8), 8, 64));
      void'(load(region(48 + offset), 8, 64));
      wait_quiet();
      bench.gap_watching = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bench.gaps[lane] != 0) begin
          bench.fail($sformatf("lane %0d missed %0d cycles at the change from word offset %0d to its own bank",
                               lane, bench.gaps[lane], offset));
        end
      end
    end

    // The same change at the farthest pair, whose bank answers 2 cycles late and has no hold to
    // spend: the lane's first two elements come late, the own bank's first one lands beside the
    // first of them and waits in the skew buffer, and the lane still takes one element a cycle.
    for (int side = 0; side < 2; side++) begin
      int lane;
      int bank;
      lane = side == 0 ? 0 : LANES - 1;
      bank = LANES - 1 - lane;
      bench.bank_delay[bank] = 2;
      bench.watch_gaps();
      void'(load(region(40 + side) + 32'h4000 + 32'(((bank - lane + LANES) % LANES) * 8), 8, 2 * LANES));
      void'(load(region(48 + side) + 32'h4000, 8, 2 * LANES));
      wait_quiet();
      bench.gap_watching = 0;
      bench.bank_delay[bank] = 0;
      for (int other = 0; other < LANES; other++) begin
        if (bench.gaps[other] != 0) begin
          bench.fail($sformatf("lane %0d missed %0d cycles at the change from word offset %0d, bank %0d late, to the own banks",
                               other, bench.gaps[other], (bank - lane + LANES) % LANES, bank));
        end
      end
    end

    // Lane 0's element of a one-group load at word offset 7 comes from bank 7, which answers a cycle
    // late with no hold to spend, in the same cycle as the next load's element from the lane's own
    // bank. The landing buffer then holds two elements in order, sends the first straight and keeps
    // the second for the next cycle, which must not mark its group-table entry as parked. The pairs
    // walk through every entry, a two-group load halfway moving them by one tag, and the loads after
    // them meet each entry again with the lane ready.
    bench.bank_delay[7] = 1;
    for (int pair = 0; pair < 48; pair++) begin
      void'(load(region(42) + 32'(pair * 'h100 + 7 * 8), 8, pair == 24 ? 2 * LANES : LANES));
      void'(load(region(43) + 32'(pair * 'h100), 8, LANES));
    end
    wait_quiet();
    bench.bank_delay[7] = 0;

    // alternating alignments back to back meet no bounce
    write_register(BOUNCES, 0);
    foreach (offsets[i]) void'(load(region(30) + 32'(i * 'h1000 + offsets[i] * 8), 8, 256));
    wait_quiet();
    cycles(20);
    read_register(BOUNCES, value);
    $display("FIGURE bounces %0d", value);
    if (value != 0) bench.fail($sformatf("BOUNCES is %0d after alternating unit-stride loads", value));

    // Four loads of twelve elements a lane under the four ids fill every lane's group table while the
    // lanes are held, so that a table bank of eight entries holds the elements of two operations. A
    // load of six elements a lane between two such rounds moves the boundaries by six entries, and
    // every table bank then meets one. Half the words are uncorrectable and some corrected, so the
    // table's error bits differ from entry to entry.
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 1;
      for (int id = 0; id < IDS; id++) begin
        plant_mixed_errors(region(60 + round) + 32'(id * 'h400), 12 * LANES);
        void'(load(region(60 + round) + 32'(id * 'h400), 8, 12 * LANES, id));
      end
      wait_sent();
      cycles(60);
      for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 0;
      wait_quiet();
      if (round == 0) void'(load(region(62), 8, 6 * LANES));
      wait_quiet();
    end

    // A full group table drains slowly while the next load's elements park into the entries it
    // frees, so each table bank is written while some of its entries still wait to be handed over.
    // Every word of the full table's load is uncorrectable and every word of the next one clean,
    // and the two have different ids, so an entry that takes the flag or id of another shows. The
    // second round starts 24 entries further on, so each table bank is rewritten at another point
    // of its drain.
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 1;
      plant_uncorrectable(region(63 + 2 * round) + 32'h18, 48 * LANES);
      void'(load(region(63 + 2 * round) + 32'h18, 8, 48 * LANES, 0));
      void'(load(region(64 + 2 * round) + 32'h28, 8, 24 * LANES, 1));
      wait_sent();
      cycles(60);

      // the lanes take an element together in every sixth cycle until nearly all 72 of each lane
      // have gone, so that the next load's elements park a few entries behind the ones that leave
      repeat (72 * 6 + 120) begin
        for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = bench.cycle % 6 != 0;
        @(negedge clk);
      end
      for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 0;
      wait_quiet();
    end

    // Contiguous strips share no word, so none waits for another: stores alone of 80, 128 and 1024
    // elements, and y = a * x + y in strips of 80 (load x, load y, store y), each at eight elements
    // a cycle with no gap between operations.
    calibrate_store_offset(100);
    strips("ordering_strips_store_80", '{1}, '{0}, '{0}, 24, 80, 101, rate, idle, waits);
    check_strips("24 contiguous stores of 80 elements", rate, idle, waits);
    strips("ordering_strips_store_128", '{1}, '{0}, '{3}, 12, 128, 102, rate, idle, waits);
    check_strips("12 contiguous stores of 128 elements", rate, idle, waits);
    strips("ordering_strips_store_1024", '{1}, '{0}, '{5}, 3, 1024, 103, rate, idle, waits);
    check_strips("3 contiguous stores of 1024 elements", rate, idle, waits);
    strips("ordering_strips_axpy_80", '{0, 0, 1}, '{0, 1, 1}, '{2, 7}, 12, 80, 104, rate, idle, waits);
    check_strips("y = a * x + y in 12 strips of 80 elements", rate, idle, waits);
    bench.all_ready();
    finish_run();
  endtask

  // review case R2: a load at word offset 1, then a store at offset 7, each of 32 groups, with every
  // bank busy for 12 cycles during the load. At slice s the load's late words for lane s - 1 and the
  // store's on-time words for bank s - 1 fall due together, and none may be lost. Each round starts
  // the busy cycles later; the count is of load elements that became due with the store's.
  task automatic late_load_meets_store(int first_region, output int met);
    met = 0;
    for (int round = 0; round < 2; round++) begin
      operation_record first;
      int base_cycle;
      int latest;
      bench.all_ready();
      bench.clear_issue_log();
      bench.issue_logging = 1;
      first = load(region(first_region) + 32'(round * 'h4000 + 8), 8, 32 * LANES);
      void'(store(region(first_region + 1) + 32'(round * 'h4000 + 7 * 8), 8, 32 * LANES));
      while (first.handshake_cycle < 0) @(negedge clk);
      while (bench.cycle < first.handshake_cycle + 12 + 12 * round) @(negedge clk);
      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 1;
      cycles(12);
      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 0;
      wait_quiet();
      bench.issue_logging = 0;

      // lateness against the load's first group
      base_cycle = 1 << 30;
      foreach (bench.issue_numbers[i]) begin
        if (bench.issue_numbers[i] == first.number && bench.issue_cycles[i] < base_cycle) base_cycle = bench.issue_cycles[i];
      end
      latest = 0;
      foreach (bench.issue_numbers[i]) begin
        if (bench.issue_numbers[i] == first.number) begin
          int late;
          late = bench.issue_cycles[i] - base_cycle - bench.issue_groups[i];
          if (late > latest) latest = late;
          if (late > 0 && bench.issue_groups[i] + late >= 32) met++;
        end
      end
      $display("NOTE [%s] R2 round %0d: load elements up to %0d cycles late, %0d in all due with the store's words",
               test, round, latest, met);
    end
  endtask

  // A slice reports one store acknowledge a cycle and takes the ids with unreported acknowledges in
  // turn (specification, Lane slice, Bank port). With wait_limit 0 issue does not pause, so store
  // words that a late load word keeps out of their slot stay late to the end of their store. A load
  // at word offset 1, whose banks are held for 12 cycles 36 cycles after its handshake, makes the
  // words of the store behind it, at offset 7, late in this way. The next store, at offset 0 and
  // under another id, sends each bank its words from another lane on time, so the first store's
  // last words reach their bank queues with the second's, and the second keeps writing a word a
  // cycle into every bank queue for 128 cycles. The first store's seq_done pulse must still come
  // within 8 cycles of its last bank write (interface, Completion and counts): its acknowledges
  // must get their turn beside the second store's. The rounds take the ids 0 then 1, 1 then 2,
  // 2 then 3 and 3 then 0, so under any fixed order of the ids some round's second id comes first.
  // A round in which no bank takes a word of the first store after one of the second fails, since
  // it would not test the turns.
  task automatic acknowledges_in_turn(int first_region);
    set_control(32'h01);
    for (int round = 0; round < IDS; round++) begin
      operation_record first;
      operation_record late;
      operation_record next;
      int late_last[LANES];
      int next_first[LANES];
      int banks;
      bench.all_ready();
      bench.write_log.delete();
      bench.write_logging = 1;
      first = load(region(first_region + 3 * round) + 32'(1 * 8), 8, 32 * LANES, (round + 2) % IDS);
      late = store(region(first_region + 3 * round + 1) + 32'(7 * 8), 8, 32 * LANES, round);
      next = store(region(first_region + 3 * round + 2), 8, 128 * LANES, (round + 1) % IDS);
      while (first.handshake_cycle < 0) @(negedge clk);
      while (bench.cycle < first.handshake_cycle + 36) @(negedge clk);
      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 1;
      cycles(12);
      for (int bank = 0; bank < LANES; bank++) bench.bank_hold[bank] = 0;
      wait_quiet();
      bench.write_logging = 0;
      for (int bank = 0; bank < LANES; bank++) begin
        late_last[bank] = -1;
        next_first[bank] = 1 << 30;
      end
      foreach (bench.write_log[i]) begin
        if (bench.write_log[i].number == late.number && bench.write_log[i].at > late_last[bench.write_log[i].bank]) begin
          late_last[bench.write_log[i].bank] = bench.write_log[i].at;
        end
        if (bench.write_log[i].number == next.number && bench.write_log[i].at < next_first[bench.write_log[i].bank]) begin
          next_first[bench.write_log[i].bank] = bench.write_log[i].at;
        end
      end
      banks = 0;
      for (int bank = 0; bank < LANES; bank++) banks += late_last[bank] > next_first[bank];
      $display("NOTE [%s] ids %0d then %0d: %0d banks took words of the first store after the second's first word",
               test, round, (round + 1) % IDS, banks);
      if (banks == 0) begin
        bench.fail($sformatf("ids %0d then %0d: no bank took a word of the first store after one of the second",
                             round, (round + 1) % IDS));
      end
    end
    set_control(CONTROL_RESET);
  endtask

  task automatic response_buffer_fill(int first_region);
    bench.all_ready();
    set_control(32'h01);
    bench.bank_hold[4] = 1;
    void'(load(region(first_region) + 32'(5 * 8), 8, 64 * LANES));
    void'(store(region(first_region + 1) + 32'(4 * 8), 8, 1024));
    cycles(60);
    bench.bank_hold[4] = 0;
    wait_quiet();
    set_control(CONTROL_RESET);
  endtask

  // run 5: back-pressure from banks and lanes
  task automatic test_backpressure();
    operation_record previous;
    int bounced;
    int met;
    command_queue_fill(70);
    bench.back_pressure(70, 70, 70, 5, 20);
    for (int i = 0; i < 20; i++) begin
      previous = random_operation(6, 1, previous);
      if (i % 5 == 4) begin
        bench.back_pressure(bench.random.range(20, 90), bench.random.range(20, 90), bench.random.range(20, 90),
                            bench.random.range(0, 8), bench.random.range(0, 50));
        wait_sent();
      end
    end
    wait_quiet(80000);

    // every bank but one stops in turn for a while
    bench.all_ready();
    for (int bank = 0; bank < LANES; bank++) begin
      void'(load(region(10 + bank) + 32'(8 * bank), 8, 512));
      void'(store(region(20 + bank) + 32'(8 * bank), 8, 256));
    end
    for (int bank = 0; bank < LANES; bank++) begin
      cycles(20);
      bench.bank_hold[bank] = 1;
      cycles(60);
      bench.bank_hold[bank] = 0;
    end
    wait_quiet();

    bounce_pattern(30, bounced);
    $display("FIGURE bounces %0d", bounced);
    if (bounced == 0) bench.fail("BOUNCES did not count while two legs fed a stalled lane");

    // lane 1 fed from bank 0 on the inward leg, whose bounced elements pass slice 2 in slot 1
    bounce_pattern(44, bounced, 1, 0, 2);
    if (bounced == 0) bench.fail("BOUNCES did not count while banks 0 and 2 fed stalled lane 1");

    // each round leaves two local words waiting, so four take the bank port's buffer all round
    for (int round = 0; round < 4; round++) bounce_pattern(32 + 3 * round, bounced, 0, 3, 0, 3, 3);

    // One bank takes a request in only 40% of the cycles while loads of 10 groups at changing word
    // offsets run back to back with every lane ready. Its late elements for a lane arrive alongside
    // the next operation's on-time ones for that lane, so the landing buffer sends the expected
    // element straight and parks one far ahead of it in the same cycle.
    bench.all_ready();
    bench.bank_ready_percent[3] = 40;
    for (int i = 0; i < 16; i++) void'(load(region(56) + 32'(i * 'h1000 + ((5 * i) % LANES) * 8), 8, 10 * LANES));
    wait_quiet();

    // Bank 7 keeps its first request waiting 8 cycles and the ones behind it as long, and the
    // farthest pair has no hold, so lane 0's elements of a load at word offset 7 arrive 8 cycles
    // late, while those of the next load, at offset 0, come from the lane's own bank on time. For
    // eight cycles the landing buffer then takes one of each, sends the ring's element straight and
    // parks the own bank's in the same cycle. A round moves this by 16 entries of the group table,
    // and a load of 8 groups after the third round by 8 more, so the six rounds park such an
    // element in every entry.
    bench.all_ready();
    for (int round = 0; round < 6; round++) begin
      if (round == 3) void'(load(region(59) + 32'h8000, 8, 8 * LANES));
      bench.bank_pause[7] = 8;
      void'(load(region(59) + 32'(round * 'h1000 + 7 * 8), 8, 8 * LANES));
      void'(load(region(59) + 32'(round * 'h1000 + 'h800), 8, 8 * LANES));
      wait_quiet();
    end

    // With wait_limit 0 nothing pauses issue. Bank 4, let go after a hold, answers lane 7's load late
    // while lane 3's stores into bank 7 fill slot 7 past its stop, so its response buffer fills to
    // every entry and empties entry by entry once the stores have passed.
    response_buffer_fill(57);

    late_load_meets_store(50, met);
    $display("FIGURE r2_load_elements_due_with_store %0d", met);
    if (met == 0) bench.fail("no late load element fell due with the store's words (review case R2 not reached)");
    acknowledges_in_turn(120);
    finish_run();
  endtask

  // run 6: sec-ded
  task automatic test_ecc();
    bit [31:0] base;
    check_code_vectors();
    base = region(5);
    plant_errors(base, 128);
    bench.all_ready();

    // correction on, the reset state
    void'(load(base, 8, 128));
    void'(load(base + 32'h08, 0, 8));
    void'(load(base + 32'h20, 0, 8));
    void'(load(base + 32'h28, -32'd64, 16));
    wait_quiet();
    check_ecc_counters("correction on");

    // correction off: correctable words arrive as read, flagged
    set_control(32'h80);
    void'(load(base, 8, 128));
    void'(load(base + 32'h18, 0, 4));
    wait_quiet();
    check_ecc_counters("correction off");

    // correction on again, and stores write fresh codewords over the faulty words
    set_control(CONTROL_RESET);
    void'(store(base + 32'h40, 8, 32));
    void'(load(base, 8, 128));
    bench.back_pressure(60, 60, 60, 3, 10);
    void'(load(base + 32'h200, 24, 40));
    void'(load(base + 32'h3f8, -32'd8, 100));
    wait_quiet();
    check_ecc_counters("after stores");

    // every position of a single and of an adjacent double error, at every bank, corrected and not
    plant_every_position(region(6), region(7));
    void'(load(region(6), 8, 72 * LANES));
    void'(load(region(7), 8, 72 * LANES));
    wait_quiet();
    check_ecc_counters("every error position, correction on");
    set_control(32'h80);
    void'(load(region(6), 8, 72 * LANES));
    void'(load(region(7), 8, 72 * LANES));
    wait_quiet();
    check_ecc_counters("every error position, correction off");
    set_control(CONTROL_RESET);

    // writes clear the counters whatever the data
    clear_ecc_counters();
    check_ecc_counters("after clearing");
    void'(load(base + 32'h100, 8, 64));
    wait_quiet();
    check_ecc_counters("counting again");
    finish_run();
  endtask

  // run 7: core reset alone in mid-traffic
  task automatic test_core_reset();
    int performed_delays[2] = '{6, 10};
    register_access in_progress;
    register_access during;
    register_access write_during;
    operation_record first_operation;
    operation_record previous;
    operation_record complete;
    int dropped;

    // first reset: loads and stores in flight, a register read in progress, fresh stimulus at the end
    set_control(32'h41);
    bench.back_pressure(90, 90, 90, 2, 0);
    for (int i = 0; i < 6; i++) begin
      void'(store(region(1 + i) + 32'(8 * i), 8, 1024));
      void'(load(region(10 + i) + 32'(8 * (7 - i)), 8, 1024));
    end
    void'(load(region(1) + 32'h100, 8, 200));
    wait_sent();

    // Lanes 3 and 5 stall a reg_clk cycle before the reset, so their skew buffers hold elements that
    // the reset must forget, while the banks are still answering reads. Issue stops for their
    // credits only about 20 groups later.
    in_progress = queue_access(0, CONTROL, 0);
    while (in_progress.start_cycle == 0 && !in_progress.done) @(negedge reg_clk);
    bench.lane_load_hold[3] = 1;
    bench.lane_load_hold[5] = 1;
    @(negedge reg_clk);
    if (bench.quiet()) bench.fail("nothing was in flight at the first core reset");
    fork
      core_reset(120, 4);
      begin
        cycles(110);
        first_operation = store(region(30), 8, 8);
        void'(load(region(30), 8, 8));
      end
    join
    bench.lane_load_hold[3] = 0;
    bench.lane_load_hold[5] = 0;
    if (bench.reads_at_reset == 0) bench.fail("the banks held no read when the core reset began");
    // performed before the reset it completes with the old value, during the reset or after it;
    // otherwise it waits for the end and reads the reset value
    wait_access(in_progress);
    if (in_progress.rdata != 32'h41 && in_progress.rdata != CONTROL_RESET) begin
      bench.fail($sformatf("CONTROL read in progress at the core reset gave %08h (41 or %08h)",
                           in_progress.rdata, CONTROL_RESET));
    end
    if (in_progress.rdata == CONTROL_RESET && in_progress.acknowledged_in_core_reset) begin
      bench.fail($sformatf("CONTROL read in progress at the core reset completed during it with the reset value %08h",
                           in_progress.rdata));
    end
    wait_quiet();
    $display("NOTE [%s] core reset ended at cycle %0d; seq_ready high at %0d, lane_store_ready at %0d",
             test, bench.core_reset_rise, bench.first_seq_ready, bench.first_store_ready);
    if (first_operation.handshake_cycle != bench.first_seq_ready) begin
      bench.fail($sformatf("sequencer transfer at cycle %0d, seq_ready first high at %0d",
                           first_operation.handshake_cycle, bench.first_seq_ready));
    end
    if (bench.first_store_transfer != bench.first_store_ready) begin
      bench.fail($sformatf("lane 0 store transfer at cycle %0d, lane_store_ready first high at %0d",
                           bench.first_store_transfer, bench.first_store_ready));
    end
    expect_register(CONTROL, 32'hffff_ffff, CONTROL_RESET, "after the core reset");

    // traffic over the words that the lost stores may or may not have written
    bench.back_pressure(80, 80, 80, 2, 10);
    for (int i = 0; i < 6; i += 2) void'(load(region(1 + i), 8, 1024));
    for (int i = 0; i < 6; i++) previous = random_operation(4, 1, previous);
    set_control(32'h41);
    wait_sent();
    cycles(40);

    // second reset: register accesses that start while it lasts
    if (bench.quiet()) bench.fail("nothing was in flight at the second core reset");
    fork
      core_reset(120, 0);
      begin
        cycles(20);
        during = queue_access(0, CONTROL, 0);
        during.after_core_reset = 1;
        write_during = queue_access(1, CONTROL, 32'h31);
        write_during.after_core_reset = 1;
      end
    join
    wait_access(during);
    wait_access(write_during);
    if (during.rdata != CONTROL_RESET) begin
      bench.fail($sformatf("CONTROL read started in the core reset gave %08h, expected %08h",
                           during.rdata, CONTROL_RESET));
    end
    expect_register(CONTROL, 32'hffff_ffff, 32'h31, "written during the core reset");
    set_control(CONTROL_RESET);

    for (int i = 0; i < 6; i++) previous = random_operation(4, 1, previous);
    wait_quiet();

    // short core resets a cycle later each time across the acknowledge of a register read: the
    // read completes once, with its value, and no reg_ack follows for an access never made
    for (int delay = 0; delay < 20; delay++) begin
      register_access probe;
      probe = queue_access(0, IDENTIFICATION, 0);
      while (probe.start_cycle == 0 && !probe.done) @(negedge reg_clk);
      cycles(delay);
      core_reset(5, 0);
      wait_access(probe);
      if (probe.rdata[31:16] != 16'h5653) begin
        bench.fail($sformatf("IDENTIFICATION read across a core reset %0d cycles into it gave %08h", delay,
                             probe.rdata));
      end
      cycles(40);
    end

    // A CONTROL write that the core side performed before a short core reset is not performed again
    // after it, so the reset value stays. The core side performs an access within four core cycles of
    // the reg_clk edge that takes reg_req, and the reset reaches it three cycles after rst_n falls.
    foreach (performed_delays[i]) begin
      register_access write;
      write = queue_access(1, CONTROL, 32'h31);
      while (write.start_cycle == 0 && !write.done) @(negedge reg_clk);
      while (bench.register_cycle <= write.start_cycle) @(negedge clk);
      cycles(performed_delays[i]);
      core_reset(5, 0);
      wait_access(write);
      expect_register(CONTROL, 32'hffff_ffff, CONTROL_RESET,
                      $sformatf("after a write performed %0d cycles before a core reset", performed_delays[i]));
      cycles(40);
    end

    // A store completes while its data for bank 2 waits at the held bank. The core reset drops that
    // data, so the bank never writes those words, and a load after the reset finds the old values.
    bench.all_ready();
    bench.bank_hold[2] = 1;
    complete = store(region(50), 8, 2 * LANES);
    wait_sent();
    cycles(100);
    if (!complete.completed || complete.pending_count != 2) begin
      bench.fail($sformatf("the store whose bank 2 data was held completed: %0d, with %0d writes to come (expected 1 and 2)",
                           complete.completed, complete.pending_count));
    end
    cycles(4);
    dropped = bench.dropped_complete_writes;
    core_reset(8, 0);
    bench.bank_hold[2] = 0;
    dropped = bench.dropped_complete_writes - dropped;
    void'(load(region(50), 8, 2 * LANES));
    wait_quiet();
    for (int e = 0; e < 2 * LANES; e++) begin
      word_index_t index;
      index = word_index(region(50) + 32'(8 * e));
      if (index[2:0] == 3'd2 && bench.read_word(index) != bench.model.initial_word(index)) begin
        bench.fail($sformatf("bank 2 word at byte %08h was written after the core reset dropped its data",
                             {index, 3'b000}));
      end
    end
    $display("NOTE [%s] core reset after a complete store: %0d of its writes dropped", test, dropped);
    if (dropped != 2) bench.fail($sformatf("the core reset dropped %0d writes of the complete store, not 2", dropped));

    // Core resets in a load stream whose banks answer 8 to 10 cycles after the request and go on
    // taking reads until bank_req_valid falls. Each reset lasts until the last answer, and the load
    // sent in its first cycle out of reset must take no answer to a read from before it.
    for (int round = 0; round < 3; round++) begin
      operation_record stream;
      operation_record after;
      int length;
      int reads;
      bench.all_ready();
      for (int bank = 0; bank < LANES; bank++) bench.bank_delay[bank] = 4;
      bench.bank_extra_latency = 2;
      stream = load(region(60 + round) + 32'(8 * round), 8, 1024);
      while (stream.handshake_cycle < 0) @(negedge clk);
      cycles(30 + 5 * round);
      reads = bench.reads_in_reset;
      fork
        core_reset_answered(4, length);
        begin
          // an operation handed over before seq_ready falls would be lost with the reset
          @(negedge clk);
          while (bench.seq_ready_seen !== 1'b0) @(negedge clk);
          after = load(region(64 + round) + 32'(8 * (7 - round)), 8, 8 * LANES);
        end
      join
      reads = bench.reads_in_reset - reads;
      wait_quiet();
      $display("NOTE [%s] core reset %0d in a load stream: %0d reads taken after rst_n fell, rst_n low for %0d cycles, load after it handed over in cycle %0d, seq_ready high in %0d",
               test, round, reads, length, after.handshake_cycle, bench.first_seq_ready);
      if (reads == 0) bench.fail($sformatf("no bank took a read after rst_n fell in core reset %0d", round));
      if (after.handshake_cycle != bench.first_seq_ready) begin
        bench.fail($sformatf("sequencer transfer at cycle %0d after core reset %0d, seq_ready first high at %0d",
                             after.handshake_cycle, round, bench.first_seq_ready));
      end
    end
    bench.all_ready();
    finish_run();
  endtask

  // run 8: register reset alone in mid-traffic
  task automatic test_register_reset();
    register_access abandoned;
    register_access first;
    operation_record previous;

    plant_errors(region(9), 64);
    set_control(32'h51);
    bench.back_pressure(85, 85, 85, 2, 10);
    void'(load(region(9), 8, 64));
    for (int i = 0; i < 10; i++) previous = random_operation(4, 1, previous);
    void'(load(region(9), 8, 64));
    cycles(100);
    for (int i = 0; i < 3; i++) void'(queue_access(0, IDENTIFICATION, 0));
    abandoned = queue_access(1, CONTROL, 32'h31);
    while (abandoned.start_cycle == 0) @(negedge reg_clk);
    @(negedge reg_clk);
    @(negedge reg_clk);
    bench.register_reset_cycles = 6;
    @(negedge reg_clk);
    first = queue_access(0, CONTROL, 0);
    wait_access(first);
    if (!abandoned.abandoned) bench.note("the write to CONTROL completed before the register reset");
    if (first.start_cycle != bench.register_reset_rise) begin
      bench.fail($sformatf("the access after the register reset started at reg cycle %0d, the reset ended at %0d",
                           first.start_cycle, bench.register_reset_rise));
    end
    if (first.rdata != 32'h51 && first.rdata != 32'h31) begin
      bench.fail($sformatf("CONTROL after the register reset reads %08h (expected 51 or 31)", first.rdata));
    end
    $display("NOTE [%s] abandoned write of CONTROL kept: %0d; first access from reg cycle %0d to %0d",
             test, first.rdata == 32'h31, first.start_cycle, first.ack_cycle);
    expect_register(IDENTIFICATION, 32'hffff_00ff, 32'h5653_0030, "after the register reset");
    for (int i = 0; i < 10; i++) previous = random_operation(4, 1, previous);
    set_control(CONTROL_RESET);
    wait_quiet();
    finish_run();
  endtask

  // run 9: every register
  task automatic test_registers();
    bit [31:0] value;
    int load_cycles;
    int bounced;
    register_access burst[$];

    // reset values
    expect_register(CONTROL, 32'hffff_ffff, CONTROL_RESET, "reset value");
    expect_register(STATUS, 32'h1f, 32'h10, "reset value");
    expect_register(ECC_CORRECTED, 32'hffff_ffff, 0, "reset value");
    expect_register(ECC_UNCORRECTABLE, 32'hffff_ffff, 0, "reset value");
    expect_register(BOUNCES, 32'hffff_ffff, 0, "reset value");
    expect_register(WAIT_EVENTS, 32'hffff_ffff, 0, "reset value");
    expect_register(IDENTIFICATION, 32'hffff_00ff, 32'h5653_0030, "reset value");
    for (int index = 7; index < 16; index++) begin
      expect_register(4'(index), 32'hffff_ffff, 0, "reserved");
    end

    // control fields, other bits read 0
    write_register(CONTROL, 32'hffff_ffff);
    expect_register(CONTROL, 32'hffff_ffff, 32'h0000_00f1, "all ones written");
    write_register(CONTROL, 32'h0000_0000);
    expect_register(CONTROL, 32'hffff_ffff, 32'h0000_0000, "zero written");
    write_register(CONTROL, 32'h1234_5a5a);
    expect_register(CONTROL, 32'hffff_ffff, 32'h0000_0050, "pattern written");
    write_register(CONTROL, CONTROL_RESET);

    // writes to read-only and reserved registers are ignored
    write_register(STATUS, 32'hffff_ffff);
    write_register(IDENTIFICATION, 32'h0000_0000);
    for (int index = 7; index < 16; index++) begin
      write_register(4'(index), 32'(bench.random.next()));
    end
    for (int index = 7; index < 16; index++) begin
      expect_register(4'(index), 32'hffff_ffff, 0, "reserved after a write");
    end
    expect_register(STATUS, 32'h1f, 32'h10, "after a write");
    expect_register(IDENTIFICATION, 32'hffff_00ff, 32'h5653_0030, "after a write");
    expect_register(CONTROL, 32'hffff_ffff, CONTROL_RESET, "after writes elsewhere");

    // back to back, with reg_req held high between accesses
    for (int i = 0; i < 8; i++) begin
      burst.push_back(queue_access(i % 2, (i % 2) ? CONTROL : IDENTIFICATION, (i % 4 == 1) ? 32'h61 : 32'h81));
    end
    foreach (burst[i]) wait_access(burst[i]);
    foreach (burst[i]) begin
      if (!burst[i].write && burst[i].rdata[31:16] != 16'h5653) begin
        bench.fail($sformatf("IDENTIFICATION in a burst read %08h", burst[i].rdata));
      end
    end
    expect_register(CONTROL, 32'hffff_ffff, CONTROL_RESET, "after the burst");

    // busy and idle
    bench.all_ready();
    for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 1;
    void'(load(region(2), 8, 64, 2));
    cycles(60);
    expect_register(STATUS, 32'h1f, 32'h04, "one load of id 2 in flight");
    for (int lane = 0; lane < LANES; lane++) bench.lane_load_hold[lane] = 0;
    wait_quiet();
    cycles(20);
    expect_register(STATUS, 32'h1f, 32'h10, "idle again");

    // counters: make each count, then clear it
    plant_errors(region(3), 64);
    void'(load(region(3), 8, 64));
    void'(load(region(3) + 32'h08, 0, 3));
    wait_quiet();
    check_ecc_counters("after faulty words");
    starvation_pattern(10, 3, load_cycles, 1, 1, 1, 1, LATE_ANSWER);
    bounce_pattern(20, bounced);
    cycles(20);
    read_register(WAIT_EVENTS, value);
    $display("NOTE [%s] WAIT_EVENTS %0d before clearing", test, value);
    if (value == 0) bench.fail("WAIT_EVENTS did not count while a late element waited behind the store stream");
    read_register(BOUNCES, value);
    $display("NOTE [%s] BOUNCES %0d before clearing", test, value);
    if (value == 0 || bounced == 0) bench.fail("BOUNCES did not count while two legs fed a stalled lane");
    for (int index = ECC_CORRECTED; index <= WAIT_EVENTS; index++) begin
      write_register(4'(index), 32'(bench.random.next()));
      expect_register(4'(index), 32'hffff_ffff, 0, "cleared by a write");
    end
    bench.model.clear_counts();
    finish_run();
  endtask

  // runs 10 and 11: random mixed traffic
  task automatic test_random();
    operation_record previous;
    for (int phase = 0; phase < 3; phase++) begin
      bench.back_pressure(bench.random.range(30, 100), bench.random.range(30, 100), bench.random.range(30, 100),
                          bench.random.range(0, 6), bench.random.range(0, 40));
      for (int bank = 0; bank < LANES; bank++) bench.bank_delay[bank] = bench.random.chance(30) ? bench.random.range(1, 12) : 0;
      for (int i = 0; i < 12; i++) previous = random_operation(5, 8 * phase, previous);
      wait_sent();
      if (phase == 1) begin
        set_control(32'h31);
        set_control(CONTROL_RESET);
      end
    end
    wait_quiet(80000);
    finish_run();
  endtask

  // Lane 2's store word for bank 4 falls due while lane 4's late words from bank 0, let go after a
  // hold, pass slice 2's inward stop in slot 4, so it waits in the store-data buffer for its slot.
  // A store of the given groups from lane 2 to bank 0 goes ahead of it, and as these words wait out
  // their hold of 8, it puts the waiting word into the entry of that number. Bank 0 is let go 24
  // cycles after the load's handshake, one more for each group ahead, which makes the word wait 15
  // cycles on this RTL. Gives the cycles that the word came after the earliest of its group, less
  // the banks' ranks, which is its wait.
  task automatic store_word_waits(int first_region, int ahead, output int waited);
    operation_record train;
    operation_record word;
    int earliest;
    int written;
    bench.all_ready();
    bench.bank_hold[0] = 1;
    bench.write_log.delete();
    bench.write_logging = 1;
    train = load(region(first_region) + 32'(4 * 8), 8, 16 * LANES);
    if (ahead > 0) void'(store(region(first_region + 1) + 32'(6 * 8), 8, ahead * LANES));
    word = store(region(first_region + 2) + 32'(2 * 8), 8, LANES);
    while (train.handshake_cycle < 0) @(negedge clk);
    while (bench.cycle < train.handshake_cycle + 24 + ahead) @(negedge clk);
    bench.bank_hold[0] = 0;
    wait_quiet();
    bench.write_logging = 0;
    earliest = 1 << 30;
    written = -1;
    foreach (bench.write_log[i]) begin
      if (bench.write_log[i].number == word.number) begin
        int at;
        at = bench.write_log[i].at - rank(bench.write_log[i].bank);
        if (at < earliest) earliest = at;
        if (bench.write_log[i].bank == 4) written = at;
      end
    end
    waited = written - earliest;
  endtask

  // run 12: a load ahead of a full-rate store stream, on time and made late by its bank
  task automatic test_starvation();
    int round_lanes[2] = '{2, 3};
    int round_banks[2] = '{1, 0};
    int round_release[2] = '{16, 14};
    int load_cycles;
    int waited;
    int expected_events;
    bit [31:0] value;

    // on time: every element of the load reaches its lane 21 + rank cycles after the handshake, and
    // nothing waits
    bench.clear_latency();
    bench.group_latency_check = 1;
    starvation_pattern(1, 2, load_cycles);
    bench.group_latency_check = 0;
    cycles(20);
    read_register(WAIT_EVENTS, value);
    $display("FIGURE starved_load_cycles %0d", load_cycles);
    $display("NOTE [%s] load ahead of the store stream: %0d to %0d cycles beyond the lane's rank, WAIT_EVENTS %0d",
             test, bench.remote_load_latency[0], bench.remote_load_latency[1], value);
    if (bench.remote_load_latency[0] != 21 || bench.remote_load_latency[1] != 21 || load_cycles != 24) begin
      bench.fail($sformatf("the load ahead of the store stream took %0d to %0d cycles beyond the lane's rank and %0d in all, not 21 and 24",
                           bench.remote_load_latency[0], bench.remote_load_latency[1], load_cycles));
    end
    if (value != 0) bench.fail($sformatf("WAIT_EVENTS counted %0d with every element on time", value));

    // Lane 0's single element from bank b, answered LATE_ANSWER cycles late, meets lane 7's stores
    // into bank 0, whose data passes the stop of bank b in slot 0 on both legs. Only that slice can
    // ask for the pause, which banks 1 to 6 must each do.
    for (int bank = 1; bank <= 6; bank++) begin
      write_register(WAIT_EVENTS, 0);
      starvation_pattern(30 + 6 * bank, 2, load_cycles, bank, 1, 1, bank, LATE_ANSWER);
      cycles(20);
      read_register(WAIT_EVENTS, value);
      $display("NOTE [%s] lane 0 from bank %0d, answered %0d cycles late, behind the stores: %0d cycles, WAIT_EVENTS %0d",
               test, bank, LATE_ANSWER, load_cycles, value);
      if (load_cycles > STARVED_LOAD_LIMIT || value == 0) begin
        bench.fail($sformatf("lane 0's late element from bank %0d behind the store stream took %0d cycles (limit %0d) with %0d wait events",
                             bank, load_cycles, STARVED_LOAD_LIMIT, value));
      end

      // The hold absorbs that much of the late answer, and the word waits in its buffer for the rest
      // of what it took beyond 24 cycles. Only the cycles from the eighth of that wait count.
      waited = load_cycles - 24 - (LATE_ANSWER - hold(bank, 0));
      if (value != waited - 7) begin
        bench.fail($sformatf("lane 0's element from bank %0d waited %0d cycles for a slot, but WAIT_EVENTS is %0d, not %0d",
                             bank, waited, value, waited - 7));
      end
    end

    // A store word waits for its slot as a load word does, whichever entry of the store-data buffer
    // holds it, and every cycle of its wait from the eighth on counts. The last entry takes a word
    // only while one stays past its due cycle beside nine that wait out their hold, which this does
    // not make, so the word goes into each of the others.
    write_register(WAIT_EVENTS, 0);
    expected_events = 0;
    for (int ahead = 0; ahead < STORE_DATA_ENTRIES - 1; ahead++) begin
      store_word_waits(100 + 3 * ahead, ahead, waited);
      if (waited < 8) bench.fail($sformatf("lane 2's store word for bank 4 in entry %0d waited only %0d cycles", ahead, waited));
      expected_events += waited - 7;
    end
    cycles(20);
    read_register(WAIT_EVENTS, value);
    $display("NOTE [%s] lane 2's store words for bank 4 behind lane 4's late words: WAIT_EVENTS %0d, waits less 7 add up to %0d",
             test, value, expected_events);
    if (value != expected_events) begin
      bench.fail($sformatf("lane 2's store words waited %0d cycles beyond the seventh in all, but WAIT_EVENTS is %0d",
                           expected_events, value));
    end

    // No store data passes slice 7's inward stop either, only load elements that lost at a west lane
    // on the inward leg and went round through the east half. The stalled lane is fed by a bank of
    // higher rank on the inward leg and by bank 7 on the outward leg, whose elements win, and the
    // losers reach slice 7 as the second load's later elements from bank 7 are due there. The first
    // bank is let go in the middle of the few cycles for which this holds. With wait_limit 1 a wait
    // of two cycles counts.
    set_control(32'h11);
    foreach (round_lanes[i]) begin
      bit [31:0] bounces_before;
      bit [31:0] bounces_after;
      operation_record second;
      write_register(WAIT_EVENTS, 0);
      read_register(BOUNCES, bounces_before);
      bench.lane_load_hold[round_lanes[i]] = 1;
      bench.bank_hold[round_banks[i]] = 1;
      void'(load(region(80 + 2 * i) + 32'((round_banks[i] - round_lanes[i] + LANES) % LANES * 8), 8, 12 * LANES));
      wait_sent();
      cycles(60);
      second = load(region(81 + 2 * i) + 32'((7 - round_lanes[i]) * 8), 8, 36 * LANES);
      wait_sent();
      while (bench.cycle < second.handshake_cycle + round_release[i]) @(negedge clk);
      bench.bank_hold[round_banks[i]] = 0;
      cycles(200);
      bench.lane_load_hold[round_lanes[i]] = 0;
      wait_quiet();
      cycles(20);
      read_register(WAIT_EVENTS, value);
      read_register(BOUNCES, bounces_after);
      $display("NOTE [%s] lane %0d fed from banks %0d and 7: BOUNCES rose by %0d, WAIT_EVENTS %0d", test,
               round_lanes[i], round_banks[i], bounces_after - bounces_before, value);
      if (bounces_after == bounces_before) begin
        bench.fail($sformatf("no element for lane %0d went round again", round_lanes[i]));
      end else if (value == 0) begin
        bench.fail($sformatf("elements for lane %0d went round past slice 7 but it reported no wait", round_lanes[i]));
      end
    end
    set_control(CONTROL_RESET);

    // wait_limit 0 turns the pause off: no event is counted and the load still completes, although
    // lane 0's late element from bank 1 waits behind the stores longer than the reset limit of 8
    set_control(32'h01);
    write_register(WAIT_EVENTS, 0);
    starvation_pattern(20, 2, load_cycles, 1, 1, 1, 1, LATE_ANSWER);
    cycles(20);
    read_register(WAIT_EVENTS, value);
    waited = load_cycles - 24 - (LATE_ANSWER - hold(1, 0));
    $display("NOTE [%s] wait_limit 0: lane 0's late element from bank 1 waited %0d cycles for a slot, WAIT_EVENTS %0d",
             test, waited, value);
    if (value != 0) bench.fail($sformatf("WAIT_EVENTS counted %0d with wait_limit 0", value));
    if (waited < 8) bench.fail($sformatf("lane 0's late element from bank 1 waited only %0d cycles with wait_limit 0", waited));
    set_control(CONTROL_RESET);
    finish_run();
  endtask

  // Store elements of the given stores, in sequence order, as their banks took them. On time, every
  // element of a group, the local one included, reaches bank b 16 + rank(b) cycles after issue, so
  // its write cycle less the bank's rank is the same for the whole group. An element later than
  // its group's earliest waited on the way, and a group whose earliest comes more than a cycle
  // after the previous group's was issued that much later.
  task automatic store_timing(operation_record records[$], input string name, output int late_elements,
                             output int stall_cycles);
    int first_write[$];
    int late_cycles;
    int latest;
    int groups;
    groups = 0;
    foreach (records[r]) groups += (records[r].elements + LANES - 1) / LANES;
    for (int g = 0; g < groups; g++) first_write.push_back(-1);

    // earliest write of each group, then the elements behind it
    for (int pass = 0; pass < 2; pass++) begin
      late_elements = 0;
      late_cycles = 0;
      latest = 0;
      foreach (bench.write_log[i]) begin
        int base_group;
        int element;
        int group;
        int at;
        base_group = 0;
        at = bench.write_log[i].at - rank(bench.write_log[i].bank);
        foreach (records[r]) begin
          if (records[r].number == bench.write_log[i].number) begin
            element = int'((bench.write_log[i].address - {records[r].op.base[31:3], 3'b000}) >> 3);
            group = base_group + element / LANES;
            if (pass == 0) begin
              if (first_write[group] < 0 || at < first_write[group]) first_write[group] = at;
            end else if (at > first_write[group]) begin
              late_elements++;
              late_cycles += at - first_write[group];
              if (at - first_write[group] > latest) latest = at - first_write[group];
            end
          end
          base_group += (records[r].elements + LANES - 1) / LANES;
        end
      end
    end
    stall_cycles = 0;
    for (int g = 1; g < groups; g++) begin
      if (first_write[g] > first_write[g - 1] + 1) begin
        stall_cycles += first_write[g] - first_write[g - 1] - 1;
        if (bench.trace) $display("TRACE %s group %0d reached its banks %0d cycles after group %0d", name, g,
                                  first_write[g] - first_write[g - 1], g - 1);
      end
    end
    $display("FIGURE %s_late_store_elements %0d", name, late_elements);
    $display("FIGURE %s_store_late_cycles %0d", name, late_cycles);
    $display("FIGURE %s_store_lateness_max %0d", name, latest);
    $display("FIGURE %s_issue_stall_cycles %0d", name, stall_cycles);
  endtask

  task automatic check_store_timing(string name, int late, int stalls, bit [31:0] waits);
    if (late != 0 || stalls != 0 || waits != 0) begin
      bench.fail($sformatf("review case %s: %0d store elements late, issue stalled %0d cycles, WAIT_EVENTS %0d (all 0 on time)",
                           name, late, stalls, waits));
    end
  endtask

  // review case C2: a load at word offset 5, then a store at offset 1, whose data for bank 7 passes
  // the stops where the load's elements for lane 7 go into slot 7; the two kinds never meet on time
  task automatic test_review_c2();
    operation_record stores[$];
    bit [31:0] waits;
    int late;
    int stalls;
    bench.all_ready();
    for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, STORE_BUFFER_ELEMENTS);
    cycles(200);
    bench.write_logging = 1;
    void'(load(region(1) + 32'h28, 8, 64));
    stores.push_back(store(region(2) + 32'h08, 8, 1024));
    wait_quiet();
    bench.write_logging = 0;
    store_timing(stores, "c2", late, stalls);
    read_register(WAIT_EVENTS, waits);
    $display("FIGURE c2_wait_events %0d", waits);
    check_store_timing("C2", late, stalls, waits);
    finish_run();
  endtask

  // review case C3: a store at word offset 7, then one at offset 1; lane 7's commands for bank 0 leave
  // the command queue on time behind the first store's commands for bank 6
  task automatic test_review_c3();
    operation_record stores[$];
    bit [31:0] waits;
    int late;
    int stalls;
    bench.all_ready();
    for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, STORE_BUFFER_ELEMENTS);
    cycles(200);
    bench.write_logging = 1;
    stores.push_back(store(region(1) + 32'h38, 8, 1024));
    stores.push_back(store(region(2) + 32'h08, 8, 1024));
    wait_quiet();
    bench.write_logging = 0;
    store_timing(stores, "c3", late, stalls);
    read_register(WAIT_EVENTS, waits);
    $display("FIGURE c3_wait_events %0d", waits);
    check_store_timing("C3", late, stalls, waits);
    finish_run();
  endtask

  // review case C4: one group at word offset 1, then one at offset 7 in the next cycle, whose request
  // from bank 7 to lane 0 follows the first group's request for lane 6 in the bank queue. Both
  // farthest pairs take 24 cycles, as on an idle unit.
  task automatic test_review_c4();
    operation_record first;
    operation_record second;
    int first_latency;
    int second_latency;
    bench.all_ready();
    bench.first_valid[7] = -1;
    first = load(region(1) + 32'h08, 8, LANES);
    second = load(region(2) + 32'h38, 8, LANES);
    wait_quiet();
    if (second.handshake_cycle != first.handshake_cycle + 1) begin
      bench.fail($sformatf("the loads were handed over in cycles %0d and %0d, not in consecutive cycles",
                           first.handshake_cycle, second.handshake_cycle));
    end
    first_latency = bench.first_valid[7] - first.handshake_cycle;
    second_latency = bench.last_transfer[0] - second.handshake_cycle;
    $display("FIGURE c4_first_load_latency_cycles %0d", first_latency);
    $display("FIGURE c4_second_load_latency_cycles %0d", second_latency);
    if (first_latency != 24 || second_latency != 24) begin
      bench.fail($sformatf("bank 0 to lane 7 took %0d cycles and bank 7 to lane 0 behind it %0d, not 24 (limit %0d)",
                           first_latency, second_latency, LOAD_LATENCY_LIMIT));
    end
    finish_run();
  endtask

  // The common delay from the handshake to a bank write, less the bank's rank, of an isolated store
  // group at each alignment, which turns the bank writes of a stream into issue cycles.
  task automatic calibrate_store_offset(int first_region);
    bench.all_ready();
    bench.clear_latency();
    bench.group_latency_check = 1;
    for (int offset = 0; offset < LANES; offset++) begin
      for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, 1);
      cycles(12);
      void'(store(region(first_region) + 32'(offset * 'h100 + offset * 8), 8, LANES));
      wait_quiet();
    end
    bench.group_latency_check = 0;
    if (bench.remote_store_latency[0] != bench.remote_store_latency[1]
        || bench.local_store_latency[0] != bench.remote_store_latency[0]
        || bench.local_store_latency[1] != bench.remote_store_latency[0]) begin
      bench.fail($sformatf("isolated store elements reached their banks %0d to %0d cycles (remote) and %0d to %0d (local) beyond the bank's rank, not one common delay",
                           bench.remote_store_latency[0], bench.remote_store_latency[1],
                           bench.local_store_latency[0], bench.local_store_latency[1]));
    end
    bench.store_offset = bench.remote_store_latency[0];
    $display("NOTE [%s] an isolated store element reaches bank b %0d + rank(b) cycles after its handshake", test,
             bench.store_offset);
  endtask

  // Back-to-back unit-stride operations of the given kinds, word offsets and groups, sent at once
  // on an idle unit; gives their elements per cycle and the wait events they caused. The lanes hand
  // over the store data beforehand, since a store that issues with its data arriving starts each
  // group with the lanes whose credits come back first.
  task automatic stream(string name, bit kinds[$], int offsets[$], int groups, int first_region,
                        output real elements_per_cycle, output int waits);
    operation_record records[$];
    bit [31:0] value;
    int store_groups;
    bench.all_ready();
    store_groups = 0;
    foreach (kinds[i]) store_groups += kinds[i] ? groups : 0;
    for (int lane = 0; lane < LANES; lane++) bench.offer_ahead(lane, store_groups);
    cycles(store_groups + 20);
    write_register(WAIT_EVENTS, 0);
    bench.clear_issue_log();
    bench.issue_logging = 1;
    foreach (kinds[i]) begin
      bit [31:0] base;
      base = region(first_region) + 32'(i * 'h4000 + offsets[i] * 8);
      if (kinds[i]) records.push_back(store(base, 8, groups * LANES));
      else records.push_back(load(base, 8, groups * LANES));
    end
    wait_quiet();
    bench.issue_logging = 0;
    cycles(20);
    read_register(WAIT_EVENTS, value);
    waits = int'(value);
    elements_per_cycle = bench.stream_rate(records);
    $display("FIGURE %s_elements_per_cycle %0.3f", name, elements_per_cycle);
    $display("FIGURE %s_wait_events %0d", name, waits);
  endtask

  // review case R1: store, load, store at rotations 3, 1, 3, and mixes of stores and loads at
  // changing rotation, all at eight elements a cycle with nothing waiting
  task automatic test_review_r1();
    real rate;
    int waits;
    calibrate_store_offset(90);
    stream("r1_sls", '{1, 0, 1}, '{3, 1, 3}, 32, 1, rate, waits);
    check_stream("R1 store, load, store at rotations 3, 1, 3", rate, waits);
    stream("r1_slll", '{1, 0, 0, 0}, '{0, 1, 7, 2}, 32, 2, rate, waits);
    check_stream("R1 a store and three loads at rotations 0, 1, 7, 2", rate, waits);
    stream("r1_alternating", '{1, 0, 1, 0, 1, 0, 1, 0}, '{5, 2, 7, 0, 3, 6, 1, 4}, 16, 3, rate, waits);
    check_stream("R1 eight alternating stores and loads of 16 groups", rate, waits);
    stream("r1_lsls", '{0, 1, 0, 1, 0}, '{1, 3, 7, 2, 4}, 32, 4, rate, waits);
    check_stream("R1 loads and stores in turn at rotations 1, 3, 7, 2, 4", rate, waits);

    // with wait_limit 1 a single cycle in which a due word stays behind raises waiting
    set_control(32'h11);
    stream("r1_alternating_limit_1", '{1, 0, 1, 0, 1, 0, 1, 0}, '{5, 2, 7, 0, 3, 6, 1, 4}, 16, 5, rate, waits);
    check_stream("R1 eight alternating stores and loads of 16 groups with wait_limit 1", rate, waits);
    set_control(CONTROL_RESET);
    finish_run();
  endtask

  task automatic check_stream(string what, real rate, int waits);
    if (rate < 8.0) bench.fail($sformatf("%s: %0.3f elements per cycle, not 8", what, rate));
    if (waits != 0) bench.fail($sformatf("%s: WAIT_EVENTS %0d with every element on time", what, waits));
  endtask

  // review case R4: twelve back-to-back loads of 10 groups keep the rate, and of 8 groups, whose ids
  // are not free again in time, fall below it
  task automatic test_review_r4();
    real rate;
    int waits;
    bit kinds[$];
    int offsets[$];
    for (int i = 0; i < 12; i++) begin
      kinds.push_back(0);
      offsets.push_back((3 * i + 1) % LANES);
    end
    stream("r4_groups_10", kinds, offsets, 10, 1, rate, waits);
    check_stream("R4 loads of 10 groups", rate, waits);
    stream("r4_groups_8", kinds, offsets, 8, 2, rate, waits);
    if (rate >= 8.0) bench.fail($sformatf("R4 loads of 8 groups ran at %0.3f elements per cycle, though their ids are busy too long for 8",
                                           rate));
    if (waits != 0) bench.fail($sformatf("R4 loads of 8 groups: WAIT_EVENTS %0d with every element on time", waits));
    finish_run();
  endtask

  // run selection and power-up
  initial begin
    rst_n = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    bench = new(test, seed);
    bench.core_reset_begin(1, POWER_UP_RESET_CYCLES);

    // at power-up rst_n has no falling edge and the synchronizers start unknown, so the outputs are
    // judged as if it had fallen at the third edge
    bench.core_reset_fall = 3;
    bench.register_reset_cycles = 4;
    bench.stimulus_hold = 1;
    bench.started = 1;
    $display("NOTE [%s] seed %0d", test, seed);

    repeat (POWER_UP_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    bench.core_reset_end(bench.cycle, $realtime);
    bench.core_reset_active = 0;
    bench.stimulus_hold = 0;
    while (bench.register_reset_cycles > 0 || bench.register_reset_pin_low) @(negedge clk);
    cycles(10);

    case (test)
      "workload": test_workload();
      "strides": test_strides();
      "lengths": test_lengths();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "registers": test_registers();
      "random": test_random();
      "starvation": test_starvation();
      "review_c2": test_review_c2();
      "review_c3": test_review_c3();
      "review_c4": test_review_c4();
      "review_r1": test_review_r1();
      "review_r4": test_review_r4();
      default: begin
        bench.fail($sformatf("no test named %s", test));
        bench.end_run();
      end
    endcase
  end

  // watchdog
  always @(negedge clk) begin
    if (bench != null && bench.started && bench.cycle > CYCLE_LIMIT) begin
      bench.fail($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
      bench.report_state();
      bench.end_run();
    end
  end

endmodule
