module vlsu_secded_decoder
  import vlsu_pkg::*;
(
  input  logic [CODE_BITS-1:0]        code,
  input  logic [SECDED_TERM_BITS-1:0] terms,
  input  logic                    correct_enable,
  output logic [ELEMENT_BITS-1:0] data,
  output logic                    error,
  output logic                    corrected,
  output logic                    uncorrectable
);

  localparam int CHECK_BITS = SECDED_CHECK_BITS;

  logic [ELEMENT_BITS-1:0] received;
  logic [CHECK_BITS-1:0] received_check;
  logic [CHECK_BITS-1:0] syndrome;
  logic parity;
  logic [ELEMENT_BITS-1:0] flip;
  logic syndrome_zero;
  logic syndrome_check_bit;
  logic single;
  logic [SECDED_GROUPS-1:0][CHECK_BITS-1:0] syndrome_terms;
  logic [SECDED_GROUPS:0] parity_terms;

  assign received = code[ELEMENT_BITS-1:0];
  assign received_check = code[ELEMENT_BITS +: CHECK_BITS];

  assign {parity_terms, syndrome_terms} = terms;

  always_comb begin
    syndrome = received_check;
    for (int group = 0; group < SECDED_GROUPS; group++) begin
      syndrome = syndrome ^ syndrome_terms[group];
    end
  end

  assign parity = ^parity_terms;

  // syndrome decode
  always_comb begin
    for (int bit_index = 0; bit_index < ELEMENT_BITS; bit_index++) begin
      flip[bit_index] = syndrome == secded_position(bit_index);
    end
  end

  assign syndrome_zero = syndrome == '0;
  assign syndrome_check_bit = !syndrome_zero && (syndrome & (syndrome - 1'b1)) == '0;
  assign single = parity && (syndrome_zero || syndrome_check_bit || |flip);

  assign corrected = single;
  assign uncorrectable = (parity && !single) || (!parity && !syndrome_zero);
  assign error = uncorrectable || (single && !correct_enable);
  assign data = received ^ (flip & {ELEMENT_BITS{parity && correct_enable}});

endmodule
