module fir
  import txdfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   rate,
  input  logic         run,
  input  logic         x_valid,
  input  logic [15:0]  x_i,
  input  logic [15:0]  x_q,
  input  logic         x_first,
  input  logic         x_play,
  output logic         z_valid,
  output logic [15:0]  z_i,
  output logic [15:0]  z_q,
  input  logic         coef_we,
  input  logic [4:0]   coef_word,
  input  logic [255:0] coef_data,
  input  logic [5:0]   len0,
  input  logic [5:0]   len1,
  input  logic         swap_req,
  input  logic         swap_cancel,
  output logic         bank,
  output logic         pending,
  output logic         bank_ok,
  output logic         coef_drop,
  output logic         hist_done
);

  // bank control
  logic       coef_accept;
  logic       start_bank;
  logic [5:0] start_length;

  fir_bank u_bank (
    .clk(clk),
    .rst(rst),
    .rate(rate),
    .run(run),
    .x_valid(x_valid),
    .x_first(x_first),
    .x_play(x_play),
    .coef_we(coef_we),
    .len0(len0),
    .len1(len1),
    .swap_req(swap_req),
    .swap_cancel(swap_cancel),
    .bank(bank),
    .pending(pending),
    .bank_ok(bank_ok),
    .coef_drop(coef_drop),
    .coef_accept(coef_accept),
    .start_bank(start_bank),
    .start_length(start_length)
  );

  // schedule
  logic [2:0] x_lane;
  logic       clearing;
  logic       newer_ce;
  logic       newer_we;
  logic [5:0] newer_addr;
  logic       older_ce;
  logic       older_we;
  logic [5:0] older_addr;
  logic       boundary_load;
  logic       coef_ce;
  logic       coef_write;
  logic [5:0] coef_addr;
  logic       prime;
  logic       tap;
  logic       near_move;
  logic       far_move;
  logic       coef_move;
  logic [2:0] near_base;
  logic [3:0] far_base;
  logic [3:0] coef_base;
  logic [2:0] pair_count;
  logic       first;
  logic       capture;

  fir_schedule u_schedule (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(run),
    .x_valid(x_valid),
    .start_bank(start_bank),
    .start_length(start_length),
    .coef_accept(coef_accept),
    .idle_bank(!bank),
    .coef_word(coef_word),
    .x_lane(x_lane),
    .hist_done(hist_done),
    .clearing(clearing),
    .newer_ce(newer_ce),
    .newer_we(newer_we),
    .newer_addr(newer_addr),
    .older_ce(older_ce),
    .older_we(older_we),
    .older_addr(older_addr),
    .boundary_load(boundary_load),
    .coef_ce(coef_ce),
    .coef_we(coef_write),
    .coef_addr(coef_addr),
    .prime(prime),
    .tap(tap),
    .near_move(near_move),
    .far_move(far_move),
    .coef_move(coef_move),
    .near_base(near_base),
    .far_base(far_base),
    .coef_base(coef_base),
    .pair_count(pair_count),
    .first(first),
    .capture(capture),
    .z_valid(z_valid)
  );

  // history
  logic [FIR_PAIRS*32-1:0] near_sample;
  logic [FIR_PAIRS*32-1:0] far_sample;

  fir_history u_history (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(run),
    .clearing(clearing),
    .x_valid(x_valid),
    .x_lane(x_lane),
    .x_i(x_i),
    .x_q(x_q),
    .newer_ce(newer_ce),
    .newer_we(newer_we),
    .newer_addr(newer_addr),
    .older_ce(older_ce),
    .older_we(older_we),
    .older_addr(older_addr),
    .boundary_load(boundary_load),
    .prime(prime),
    .near_move(near_move),
    .far_move(far_move),
    .near_base(near_base),
    .far_base(far_base),
    .near_sample(near_sample),
    .far_sample(far_sample)
  );

  // coefficients
  logic [FIR_PAIRS*16-1:0] coef;

  fir_coef u_coef (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(coef_ce),
    .we(coef_write),
    .addr(coef_addr),
    .coef_accept(coef_accept),
    .coef_data(coef_data),
    .prime(prime),
    .move(coef_move),
    .base(coef_base),
    .pair_count(pair_count),
    .bank_ok(bank_ok),
    .coef(coef)
  );

  // multiply and accumulate
  fir_mac u_mac (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tap(tap),
    .near_sample(near_sample),
    .far_sample(far_sample),
    .coef(coef),
    .first(first),
    .capture(capture),
    .z_i(z_i),
    .z_q(z_q)
  );

endmodule
