`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime PERIOD = 5.0;
  localparam int MARGIN = 16;

  // expected length and inversion of every chain, from the netlist's own trace
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int failures = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: the netlist has %0d chains, the testbench %0d", chains, CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "SCAN FAIL: no +length%0d", c);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c]))
        $fatal(1, "SCAN FAIL: no +inverted%0d", c);
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // stimulus: zeros to flush, a single one at a cycle of each chain's own,
  // zeros again, then an alternating pattern whose phase differs per chain
  int flush_end;
  int walk_end;
  int total;

  function automatic logic stimulus(input int c, input int k);
    if (k < flush_end)
      return 1'b0;
    if (k < walk_end)
      return k == flush_end + 3 * c;
    return 1'((k + c) % 2);
  endfunction

  logic history [CHAINS][$];
  int   arrival [CHAINS];

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #0.001;
    flush_end = longest + MARGIN;
    walk_end = flush_end + 3 * CHAINS + longest + MARGIN;
    total = walk_end + longest + MARGIN;
    for (int c = 0; c < CHAINS; c++)
      arrival[c] = -1;

    // scan_in is set and scan_out sampled half a cycle ahead of rising edge k,
    // so the bit taken at edge k - length is the one that shows
    for (int k = 0; k < total; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          logic expected;
          expected = history[c][k - length[c]] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            failures++;
            if (failures <= 20)
              $error("SCAN FAIL: chain %0d at shift %0d reads %b, expected %b", c, k, scan_out[c], expected);
          end
          if (k > flush_end && k < walk_end && arrival[c] < 0 && scan_out[c] === !inverted[c])
            arrival[c] = k - (flush_end + 3 * c);
        end
        scan_in[c] = stimulus(c, k);
        history[c].push_back(scan_in[c]);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, inverted %0d, single one arrived after %0d shifts", c, length[c], inverted[c], arrival[c]);
      if (arrival[c] != length[c]) begin
        failures++;
        $error("SCAN FAIL: chain %0d single one arrived after %0d shifts, not %0d", c, arrival[c], length[c]);
      end
    end
    if (failures)
      $error("SCAN FAIL: %0d mismatches", failures);
    else
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, total);
    $finish;
  end

endmodule
