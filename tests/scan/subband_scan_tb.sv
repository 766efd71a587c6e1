`timescale 1ns/1ps

module subband_scan_tb;

  localparam int CHAINS = 4;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(CHAINS)) shift (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // functional inputs stay unknown, since a shift must not depend on them
  subband dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
