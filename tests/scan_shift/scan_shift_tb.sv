// Scan shift through every chain of the netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  // Shift clocks at 100 MHz
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Give each chain its own pseudo-random pattern
  function automatic bit pattern(input int chain, input int index);
    int unsigned mixed;
    mixed = (index + 1) * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    return mixed[16] ^ mixed[3];
  endfunction

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", 2 * longest + 16, CHAINS);

    // Sample each output just before the edge, then present the next input bit
    for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < LENGTH[chain] + 16) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, index) ^ INVERTS[chain])) begin
            if (errors[chain] < 3) begin
              $display("scan_shift: chain %0d bit %0d read %b, expected %b", chain, index, scan_out[chain],
                pattern(chain, index) ^ INVERTS[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #5 clk = 1'b1;
      ring_clk = 1'b1;
      #5 clk = 1'b0;
      ring_clk = 1'b0;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d %0d flops, %0d bits checked, %0d wrong: %s", chain, LENGTH[chain],
        checked[chain], errors[chain], errors[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
      failed_chains += errors[chain] != 0 || checked[chain] == 0;
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $finish;
  end

endmodule
