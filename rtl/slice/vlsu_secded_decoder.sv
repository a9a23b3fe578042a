module vlsu_secded_decoder
  import vlsu_pkg::*;
(
  input  logic [CODE_BITS-1:0]    code,
  input  logic                    correct_enable,
  output logic [ELEMENT_BITS-1:0] data,
  output logic                    error,
  output logic                    corrected,
  output logic                    uncorrectable
);

  localparam int CHECK_BITS = CODE_BITS - ELEMENT_BITS - 1;

  function automatic logic [CHECK_BITS-1:0] position(input int bit_index);
    int found;
    logic [CHECK_BITS-1:0] result;
    found = 0;
    result = '0;
    for (int number = 3; number < CODE_BITS; number++) begin
      if ((number & (number - 1)) != 0) begin
        if (found == bit_index) begin
          result = CHECK_BITS'(number);
        end
        found = found + 1;
      end
    end
    return result;
  endfunction

  logic [ELEMENT_BITS-1:0] received;
  logic [CHECK_BITS-1:0] received_check;
  logic [CHECK_BITS-1:0] syndrome;
  logic parity;
  logic [ELEMENT_BITS-1:0] flip;
  logic syndrome_zero;
  logic syndrome_check_bit;
  logic single;

  assign received = code[ELEMENT_BITS-1:0];
  assign received_check = code[ELEMENT_BITS +: CHECK_BITS];

  always_comb begin
    syndrome = received_check;
    for (int bit_index = 0; bit_index < ELEMENT_BITS; bit_index++) begin
      syndrome = syndrome ^ (position(bit_index) & {CHECK_BITS{received[bit_index]}});
    end
  end

  assign parity = ^code;

  // syndrome decode
  always_comb begin
    for (int bit_index = 0; bit_index < ELEMENT_BITS; bit_index++) begin
      flip[bit_index] = syndrome == position(bit_index);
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
