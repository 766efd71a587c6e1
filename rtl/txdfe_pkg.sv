package txdfe_pkg;

  // sizing
  localparam int FIR_MULTS = 12;
  localparam int FIR_PAIRS = FIR_MULTS / 2;

  // partitions and scan
  localparam int NUM_SUBBANDS = 6;
  localparam int SB_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_PORTS = NUM_SUBBANDS * SB_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // common timing
  localparam int HALF_SUBFRAME_CYCLES = 737280;
  localparam int T_ALIGN = 99300;

endpackage
