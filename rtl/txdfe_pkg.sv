package txdfe_pkg;

  // sizing
  localparam int FIR_MULTS = 14;
  localparam int FIR_PAIRS = FIR_MULTS / 2;

  // partitions and scan
  localparam int NUM_SUBBANDS = 6;
  localparam int SB_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_PORTS = NUM_SUBBANDS * SB_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // common timing
  localparam int HALF_SUBFRAME_CYCLES = 737280;
  localparam int T_ALIGN = 99300;

  // partition latencies
  localparam int CP_LAT = 4;
  localparam int FIR_LAT_EXTRA = 32;

  function automatic int cycles_per_sample(input logic [1:0] rate);
    return 48 << rate;
  endfunction

  function automatic int fir_latency(input logic [1:0] rate);
    return cycles_per_sample(rate) + FIR_LAT_EXTRA;
  endfunction

  // sine and cosine pipeline
  localparam int SINCOS_LAT = 11;

  // top
  localparam logic [15:0] ID_BLOCK_CODE = 16'h7D5E;
  localparam logic [7:0]  ID_SUBBANDS = 8'(NUM_SUBBANDS);
  localparam int FREE_HOLD_CYCLES = 32;
  localparam int CW_SPACING = 4;
  localparam int SETTLE_CYCLES = 64;

  // output path latencies: y_tick to y_valid, y_valid to the mixer output,
  // and y_tick to the partition's smp_ register; SINCOS_LAT + 1 - INTERP_LAT
  // must stay a multiple of 3, because the NCO steps its phase on the y_tick
  // of an earlier sample
  localparam int INTERP_LAT = 6;
  localparam int NCO_LAT = 4;
  localparam int TICK_TO_OUTPUT = INTERP_LAT + NCO_LAT + 1;

  // E(S): cycle in which x_tick carries x[0], counted from the cycle in which
  // the partition's strobe register holds the strobe. z[j] is first used by
  // output (j - 514)R - R/2. Two difference stages follow the interpolator
  // window, so z[j] may enter it three to five cycles before that output's
  // y_tick, and enters it in the middle one.
  function automatic int sample_offset(input logic [1:0] rate);
    int factor;
    factor = cycles_per_sample(rate) / 3;
    return T_ALIGN - TICK_TO_OUTPUT - 3093 * factor / 2 - CP_LAT - FIR_LAT_EXTRA - 4;
  endfunction

endpackage
