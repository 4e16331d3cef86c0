`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4,
  parameter int PATTERN = 512,
  parameter int CYCLES_MAX = 16384
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int errors [CHAINS];
  bit sent [CHAINS][CYCLES_MAX];
  int given;
  int longest;
  int passed;
  int failed;
  bit expected;

  initial begin
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("scan: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
    end
    if (longest + PATTERN > CYCLES_MAX) begin
      $display("scan: chains longer than %0d cycles", CYCLES_MAX - PATTERN);
      $finish;
    end

    // Each input bit is set after a falling edge and read back from scan_out after the falling edge
    // that follows the length-th rising edge. Every SDFH inverts, so an odd chain returns it inverted.
    // An input changes in one cycle of sixteen on average, which keeps the logic behind the flops
    // quiet and the simulation fast, and a wrong length still shows at every change.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = sent[chain][cycle-length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan: chain %0d, cycle %0d: %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = cycle == 0 ? 1'b0 : sent[chain][cycle-1] ^ ($urandom_range(15) == 0);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], PATTERN);
      if (errors[chain] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
