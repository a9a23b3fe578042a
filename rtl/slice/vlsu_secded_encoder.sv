module vlsu_secded_encoder
  import vlsu_pkg::*;
(
  input  logic [ELEMENT_BITS-1:0] data,
  output logic [CODE_BITS-1:0]    code
);

  localparam int CHECK_BITS = CODE_BITS - ELEMENT_BITS - 1;

  // data bit j sits at the j-th position from 3 upwards that is not a power of two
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

  logic [CHECK_BITS-1:0] check;
  logic parity;

  // the overall parity covers a data bit once, plus once for every check bit that covers it,
  // so it is taken straight from the data bits of odd weight to keep it as shallow as a check bit
  always_comb begin
    check = '0;
    parity = 1'b0;
    for (int bit_index = 0; bit_index < ELEMENT_BITS; bit_index++) begin
      check = check ^ (position(bit_index) & {CHECK_BITS{data[bit_index]}});
      parity = parity ^ (data[bit_index] & !(^position(bit_index)));
    end
  end

  assign code = {parity, check, data};

endmodule
