`timescale 1ns/1ps

module txdfe_scan_tb;

  localparam int CHAINS = 28;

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

  // both clocks shift at the scan clock; functional inputs stay unknown
  txdfe dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .hclk    (clk),
    .hresetn (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
