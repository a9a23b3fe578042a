package vlsu_reference_pkg;

  typedef bit [63:0] element_t;
  typedef bit [71:0] codeword_t;

  // byte address bits 31:3, so bits 2:0 are the bank and 28:3 the bank-local word
  typedef bit [28:0] word_index_t;

  typedef struct packed {
    bit store;
    bit [1:0] id;
    bit [31:0] base;
    bit [31:0] stride;
    bit [9:0] last_index;
  } operation_t;

  typedef struct packed {
    bit error;
    element_t data;
  } lane_value_t;

  typedef enum int {
    WORD_CLEAN,
    WORD_CORRECTED,
    WORD_UNCORRECTABLE
  } ecc_outcome_t;

  function automatic bit [31:0] element_address(operation_t operation, int element);
    bit [31:0] base;
    bit [31:0] stride;
    base = {operation.base[31:3], 3'b000};
    stride = {operation.stride[31:3], 3'b000};
    return base + stride * element;
  endfunction

  function automatic word_index_t word_index(bit [31:0] address);
    return address[31:3];
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value + 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  class memory_word;
    codeword_t values[$];

    function bit holds(codeword_t word);
      foreach (values[i]) begin
        if (values[i] == word) return 1;
      end
      return 0;
    endfunction

    function void add(codeword_t word);
      if (!holds(word)) values.push_back(word);
    endfunction
  endclass

  // words that a store replaced, kept so that an abandoned store can be undone
  class store_journal;
    word_index_t index[$];
    memory_word previous[$];
  endclass

  class expected_element;
    int element;
    int lane;
    bit [31:0] address;
    lane_value_t values[$];

    function bit accepts(lane_value_t seen);
      foreach (values[i]) begin
        if (values[i] == seen) return 1;
      end
      return 0;
    endfunction
  endclass

  class vlsu_reference_model;
    bit [63:0] check_mask[7];
    int data_bit_at[128];
    memory_word memory[word_index_t];
    bit correct_enable;
    expected_element loaded[$];

    // ecc counts, as a range where a word may hold either a clean or a faulty value
    longint corrected_low;
    longint corrected_high;
    longint uncorrectable_low;
    longint uncorrectable_high;

    function new();
      int position;
      position = 3;
      for (int syndrome = 0; syndrome < 128; syndrome++) begin
        data_bit_at[syndrome] = -1;
      end
      for (int j = 0; j < 64; j++) begin
        while ((position & (position - 1)) == 0) position++;
        for (int i = 0; i < 7; i++) begin
          check_mask[i][j] = position[i];
        end
        data_bit_at[position] = j;
        position++;
      end
      correct_enable = 1;
      clear_counts();
    endfunction

    function void clear_counts();
      corrected_low = 0;
      corrected_high = 0;
      uncorrectable_low = 0;
      uncorrectable_high = 0;
    endfunction

    // sec-ded code
    function codeword_t encode(element_t data);
      bit [6:0] check;
      for (int i = 0; i < 7; i++) begin
        check[i] = ^(data & check_mask[i]);
      end
      return {^{check, data}, check, data};
    endfunction

    function ecc_outcome_t decode(codeword_t word, bit correct, output lane_value_t value);
      bit [6:0] syndrome;
      bit parity;
      int position;
      for (int i = 0; i < 7; i++) begin
        syndrome[i] = word[64 + i] ^ (^(word[63:0] & check_mask[i]));
      end
      parity = ^word;
      value.data = word[63:0];
      value.error = 0;
      if (syndrome == 0 && !parity) return WORD_CLEAN;
      if (!parity) begin
        value.error = 1;
        return WORD_UNCORRECTABLE;
      end
      position = int'(syndrome);
      if (syndrome == 0 || (position & (position - 1)) == 0) begin
        value.error = !correct;
        return WORD_CORRECTED;
      end
      if (data_bit_at[position] >= 0) begin
        if (correct) value.data[data_bit_at[position]] = !value.data[data_bit_at[position]];
        else value.error = 1;
        return WORD_CORRECTED;
      end
      value.error = 1;
      return WORD_UNCORRECTABLE;
    endfunction

    // memory image
    function codeword_t initial_word(word_index_t index);
      return encode(mix64({35'h5_a11e_d000, index}));
    endfunction

    function memory_word word_at(word_index_t index);
      memory_word word;
      if (!memory.exists(index)) begin
        word = new();
        word.values.push_back(initial_word(index));
        memory[index] = word;
      end
      return memory[index];
    endfunction

    function void plant(word_index_t index, codeword_t word);
      memory_word held;
      held = word_at(index);
      held.values.delete();
      held.values.push_back(word);
    endfunction

    function bit holds(word_index_t index, codeword_t word);
      if (!memory.exists(index)) return word == initial_word(index);
      return memory[index].holds(word);
    endfunction

    // operations, in sequence order
    function void load(operation_t operation);
      loaded.delete();
      for (int e = 0; e <= int'(operation.last_index); e++) begin
        expected_element expected;
        memory_word word;
        bit any_corrected;
        bit all_corrected;
        bit any_uncorrectable;
        bit all_uncorrectable;
        expected = new();
        expected.element = e;
        expected.lane = e % 8;
        expected.address = element_address(operation, e);
        word = word_at(word_index(expected.address));
        any_corrected = 0;
        all_corrected = 1;
        any_uncorrectable = 0;
        all_uncorrectable = 1;
        foreach (word.values[i]) begin
          lane_value_t value;
          ecc_outcome_t outcome;
          outcome = decode(word.values[i], correct_enable, value);
          if (!expected.accepts(value)) expected.values.push_back(value);
          any_corrected |= outcome == WORD_CORRECTED;
          all_corrected &= outcome == WORD_CORRECTED;
          any_uncorrectable |= outcome == WORD_UNCORRECTABLE;
          all_uncorrectable &= outcome == WORD_UNCORRECTABLE;
        end
        corrected_low += longint'(all_corrected);
        corrected_high += longint'(any_corrected);
        uncorrectable_low += longint'(all_uncorrectable);
        uncorrectable_high += longint'(any_uncorrectable);
        loaded.push_back(expected);
      end
    endfunction

    // elements of one store that meet on a word leave any one of their values
    function store_journal store(operation_t operation, element_t data[$]);
      store_journal journal;
      bit touched[word_index_t];
      journal = new();
      for (int e = 0; e <= int'(operation.last_index); e++) begin
        word_index_t index;
        memory_word word;
        index = word_index(element_address(operation, e));
        word = word_at(index);
        if (!touched.exists(index)) begin
          memory_word replaced;
          replaced = new();
          replaced.values = word.values;
          journal.index.push_back(index);
          journal.previous.push_back(replaced);
          word.values.delete();
          touched[index] = 1;
        end
        word.add(encode(data[e]));
      end
      return journal;
    endfunction

    // a store lost in a core reset may have written any part of its words
    function void abandon(store_journal journal);
      word_index_t all[$];
      foreach (journal.index[i]) all.push_back(journal.index[i]);
      abandon_words(journal, all);
    endfunction

    // or only some of them, when the rest were written before the reset
    function void abandon_words(store_journal journal, word_index_t dropped[$]);
      bit lost[word_index_t];
      foreach (dropped[i]) lost[dropped[i]] = 1;
      foreach (journal.index[i]) begin
        memory_word word;
        if (!lost.exists(journal.index[i])) continue;
        word = word_at(journal.index[i]);
        for (int k = 0; k < journal.previous[i].values.size(); k++) begin
          word.add(journal.previous[i].values[k]);
        end
      end
    endfunction
  endclass

endpackage
