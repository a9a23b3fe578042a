package vlsu_pkg;

  // unit size
  localparam int LANES = 8;
  localparam int HALF_SLICES = 4;
  localparam int ELEMENT_BITS = 64;
  localparam int CODE_BITS = 72;
  localparam int WORD_ADDRESS_BITS = 26;
  localparam int ID_BITS = 2;
  localparam int IDS = 4;
  localparam int INDEX_BITS = 3;
  localparam int LAST_INDEX_BITS = 10;

  // sizing parameter: skew-buffer credits and group-table entries per lane
  localparam int OUTSTANDING_GROUPS = 48;

  // lane tags count modulo twice the credit count, so that a live tag and
  // its group-table entry (tag modulo OUTSTANDING_GROUPS) never alias
  localparam int TAG_BITS = 7;
  localparam int TAG_MODULUS = 2 * OUTSTANDING_GROUPS;

  // queue depths, and the credits that the spine holds against them
  localparam int BANK_QUEUE_DEPTH = 28;
  localparam int COMMAND_QUEUE_DEPTH = 18;
  localparam int READ_QUEUE_DEPTH = 8;
  localparam int RESPONSE_BUFFER_DEPTH = 15;
  localparam int STORE_DATA_DEPTH = 10;
  localparam int LANDING_BUFFER_DEPTH = 8;
  localparam int STORE_BUFFER_DEPTH = 128;

  // cycles left to a word's due cycle, at most 6 + 8
  localparam int DUE_BITS = 4;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int SPINE_CORE_SCAN_CHAINS = 12;
  localparam int SPINE_REGISTER_SCAN_CHAINS = 1;
  localparam int SPINE_SCAN_CHAINS = SPINE_CORE_SCAN_CHAINS + SPINE_REGISTER_SCAN_CHAINS;
  localparam int TOP_SCAN_CHAINS = LANES * SLICE_SCAN_CHAINS + SPINE_SCAN_CHAINS;

  // address ring, outward leg: one slot per slice of the half
  localparam logic ARING_LOAD = 1'b0;
  localparam logic ARING_STORE = 1'b1;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [TAG_BITS-1:0] tag;
    logic [INDEX_BITS-1:0] index;
    logic [WORD_ADDRESS_BITS-1:0] address;
    logic kind;
    logic valid;
  } aring_slot_t;

  localparam int ARING_SLOT_BITS = $bits(aring_slot_t);

  typedef struct packed {
    logic [3:0] wait_limit;
    logic correct_enable;
  } slice_config_t;

  localparam int CONFIG_BITS = $bits(slice_config_t);
  localparam int ARING_OUTWARD_BITS = HALF_SLICES * ARING_SLOT_BITS + CONFIG_BITS;

  // address ring, inward leg: one status field per slice of the half
  typedef struct packed {
    logic waiting;
    logic bounced;
    logic ecc_uncorrectable;
    logic ecc_corrected;
    logic [ID_BITS-1:0] ack_id;
    logic ack;
    logic command_credit;
    logic bank_credit;
    logic stored;
    logic [ID_BITS-1:0] loaded_id;
    logic loaded;
  } slice_status_t;

  localparam int STATUS_BITS = $bits(slice_status_t);
  localparam int ARING_INWARD_BITS = HALF_SLICES * STATUS_BITS;

  // data ring: one slot per destination slice, on both legs
  localparam logic DRING_LOAD = 1'b0;
  localparam logic DRING_STORE = 1'b1;

  typedef struct packed {
    logic [ELEMENT_BITS-1:0] data;
    logic [WORD_ADDRESS_BITS-1:0] field;
    logic [ID_BITS-1:0] id;
    logic bounce;
    logic kind;
    logic valid;
  } dring_slot_t;

  localparam int DRING_SLOT_BITS = $bits(dring_slot_t);
  localparam int DRING_BITS = LANES * DRING_SLOT_BITS;

  // load data carries its lane tag and error flag in the field
  localparam int FIELD_TAG_LSB = 0;
  localparam int FIELD_ERROR_BIT = TAG_BITS;

  // spine word addresses (byte address bits 31:3) and operation queue depth
  localparam int ELEMENT_ADDRESS_BITS = 32 - 3;
  localparam int OPERATION_QUEUE_DEPTH = 4;

  // SEC-DED check terms, each over one group of 16 data bits, formed ahead of the response
  // register: a syndrome term per group and a parity term per group, the last over the check bits
  localparam int SECDED_CHECK_BITS = CODE_BITS - ELEMENT_BITS - 1;
  localparam int SECDED_GROUPS = 4;
  localparam int SECDED_GROUP_BITS = ELEMENT_BITS / SECDED_GROUPS;
  localparam int SECDED_TERM_BITS = SECDED_GROUPS * SECDED_CHECK_BITS + SECDED_GROUPS + 1;

  // data bit j sits at the j-th position from 3 upwards that is not a power of two
  function automatic logic [SECDED_CHECK_BITS-1:0] secded_position(input int bit_index);
    int found;
    logic [SECDED_CHECK_BITS-1:0] result;
    found = 0;
    result = '0;
    for (int number = 3; number < CODE_BITS; number++) begin
      if ((number & (number - 1)) != 0) begin
        if (found == bit_index) begin
          result = SECDED_CHECK_BITS'(number);
        end
        found = found + 1;
      end
    end
    return result;
  endfunction

  function automatic logic [SECDED_TERM_BITS-1:0] secded_terms(input logic [CODE_BITS-1:0] code);
    logic [SECDED_GROUPS-1:0][SECDED_CHECK_BITS-1:0] syndrome;
    logic [SECDED_GROUPS:0] parity;
    syndrome = '0;
    parity = '0;
    for (int bit_index = 0; bit_index < ELEMENT_BITS; bit_index++) begin
      syndrome[bit_index / SECDED_GROUP_BITS] = syndrome[bit_index / SECDED_GROUP_BITS]
          ^ (secded_position(bit_index) & {SECDED_CHECK_BITS{code[bit_index]}});
      parity[bit_index / SECDED_GROUP_BITS] = parity[bit_index / SECDED_GROUP_BITS] ^ code[bit_index];
    end
    parity[SECDED_GROUPS] = ^code[CODE_BITS-1:ELEMENT_BITS];
    return {parity, syndrome};
  endfunction

endpackage
