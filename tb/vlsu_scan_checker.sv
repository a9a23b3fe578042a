`timescale 1ns / 1ps

module vlsu_scan_checker #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  output logic              scan_en,
  output logic              shifting,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CHAIN_LIMIT = 500;
  localparam int SHIFTS = 2 * CHAIN_LIMIT + 100;

  int length [CHAINS];
  bit pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int failures = 0;

  initial begin
    scan_en = 1;
    shifting = 1;
  end

  // a chain of n scan flops joined QN to SI inverts its data when n is odd
  function automatic bit expected(int chain, int shift);
    return pattern[chain][shift - length[chain] + 1] ^ length[chain][0];
  endfunction

  // the delay and polarity at which a chain does follow its input, for the report
  function automatic string found(int chain);
    for (int delay = 1; delay <= SHIFTS / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1;
        for (int shift = SHIFTS / 2; shift < SHIFTS && match; shift++) begin
          if (seen[chain][shift] !== (pattern[chain][shift - delay + 1] ^ invert[0])) match = 0;
        end
        if (match) return $sformatf("it follows scan_in %0s after %0d shifts", invert ? "inverted" : "as is", delay);
      end
    end
    return "it follows scan_in at no delay up to the limit";
  endfunction

  initial begin
    string lengths_file;
    logic [31:0] lengths [CHAINS];
    longint flops;

    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "SCAN no +lengths=FILE given");
    foreach (lengths[chain]) lengths[chain] = 'x;
    $readmemh(lengths_file, lengths);
    foreach (lengths[chain]) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $display("SCAN chain %0d has no length in %s", chain, lengths_file);
        failures++;
        length[chain] = 1;
      end else begin
        length[chain] = int'(lengths[chain]);
      end
      if (length[chain] > CHAIN_LIMIT) begin
        $display("SCAN chain %0d has %0d flops, over %0d", chain, length[chain], CHAIN_LIMIT);
        failures++;
      end
      for (int shift = 0; shift < SHIFTS; shift++) pattern[chain][shift] = $urandom;
    end

    // a bit set at a falling edge is taken at the next rising edge and seen at the falling edge after it
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      if (shift > 0) begin
        foreach (scan_out[chain]) seen[chain][shift - 1] = scan_out[chain];
      end
      if (shift < SHIFTS) begin
        foreach (scan_in[chain]) scan_in[chain] = pattern[chain][shift];
      end
    end
    shifting = 0;

    flops = 0;
    foreach (length[chain]) begin
      int wrong;
      wrong = 0;
      flops += length[chain];
      for (int shift = length[chain] - 1; shift < SHIFTS; shift++) begin
        if (seen[chain][shift] !== expected(chain, shift)) wrong++;
      end
      if (wrong > 0) begin
        failures++;
        $display("SCAN chain %0d: %0d of %0d bits differ after %0d flops; %s", chain, wrong,
                 SHIFTS - length[chain] + 1, length[chain], found(chain));
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d bits shifted through%s", chain, length[chain],
                 SHIFTS - length[chain] + 1, length[chain][0] ? ", inverted" : "");
      end
    end
    $display("SCAN %0d chains, %0d flops", CHAINS, flops);

    // out of shift mode the chain outputs are held at 0
    scan_en = 0;
    repeat (2) @(negedge clk);
    if (scan_out !== '0) begin
      $display("SCAN scan_out is %b with scan_en 0", scan_out);
      failures++;
    end

    if (failures > 0) $error("SCAN FAIL: %0d chains or lengths wrong", failures);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
