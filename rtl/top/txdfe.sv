module txdfe
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // symbol input
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [31:0] sym_data,
  input  logic [7:0]  sym_tag,
  output logic [5:0]  sym_free,
  input  logic        sym_sync,

  // sample output
  output logic        smp_valid,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  output logic        smp_mark,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // scan
  input  logic        scan_en,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out
);

  // region resets: band west end, hub south half, AHB-Lite slave
  logic rst_west;
  logic rst_hub;
  logic rst_ahb;

  reset_sync u_reset_west (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst_west)
  );

  reset_sync u_reset_hub (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst_hub)
  );

  reset_sync u_reset_ahb (
    .clk(hclk),
    .rst_n_in(hresetn),
    .rst(rst_ahb)
  );

  // partition side, one entry per partition
  logic [5:0]  sb_sym_valid;
  logic [5:0]  sb_sym_ready;
  logic [39:0] sb_sym_word [6];
  logic [5:0]  sb_cw_valid;
  logic [39:0] sb_cw_word [6];
  logic [1:0]  sb_tim [6];
  logic [36:0] sb_smp [6];
  logic [6:0]  sb_sts [6];
  logic [5:0]  sb_free;

  // steer
  logic [5:0]  steer_valid;
  logic [39:0] steer_word;
  logic [5:0]  steer_ready;
  logic [3:0]  free_a;
  logic        sync_pulse;
  logic        bad_index;
  logic        sym_a_ready;

  steer u_steer (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_tag(sym_tag),
    .sym_free(sym_free),
    .sym_sync(sym_sync),
    .bus_valid(steer_valid),
    .bus_word(steer_word),
    .bus_ready(steer_ready),
    .sts_free({free_a[3], free_a[2], sb_free[3], free_a[1], free_a[0], sb_free[0]}),
    .sync_pulse(sync_pulse),
    .bad_index(bad_index)
  );

  assign steer_ready = {sym_a_ready, sym_a_ready, sb_sym_ready[3], sym_a_ready, sym_a_ready, sb_sym_ready[0]};

  // station outputs
  logic [43:0] sym_a;
  logic [41:0] sym_b;
  logic        sym_b_ready;
  logic [5:0]  cw_valid;
  logic [7:0]  cw_addr;
  logic [31:0] cw_data;
  logic [43:0] cw_b;
  logic [41:0] cw_a;
  logic [1:0]  tim_hub;
  logic [1:0]  tim_b03;
  logic [1:0]  tim_a03;
  logic [1:0]  tim_h1;
  logic [1:0]  tim_b14;
  logic [1:0]  tim_h25;
  logic [36:0] smp_mid [6];
  logic [36:0] smp_hub [6];
  logic [6:0]  sts_a [6];
  logic [6:0]  sts_b [6];
  logic [6:0]  sts_hub [6];
  logic [1:0]  free_b;
  logic [1:0]  event_a;
  logic [1:0]  event_b;

  // symbol bus: p0 and p3 from steer, p1 and p4 from station a, p2 and p5 from station b
  bus_station #(
    .WIDTH(44),
    .FLAGS(4),
    .SKID(1'b1),
    .VALIDS(4)
  ) u_sta_a_sym (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data({steer_word, steer_valid[5], steer_valid[4], steer_valid[2], steer_valid[1]}),
    .in_ready(sym_a_ready),
    .out_data(sym_a),
    .out_ready({sym_b_ready, sb_sym_ready[4], sym_b_ready, sb_sym_ready[1]})
  );

  bus_station #(
    .WIDTH(42),
    .FLAGS(2),
    .SKID(1'b1),
    .VALIDS(2)
  ) u_sta_b_sym (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data({sym_a[43:4], sym_a[3], sym_a[1]}),
    .in_ready(sym_b_ready),
    .out_data(sym_b),
    .out_ready({sb_sym_ready[5], sb_sym_ready[2]})
  );

  // write bus: p2 and p5 from the hub, p1 and p4 from station b, p0 and p3 from station a
  bus_station #(
    .WIDTH(44),
    .FLAGS(4),
    .VALIDS(4)
  ) u_sta_b_cw (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data({cw_addr, cw_data, cw_valid[4], cw_valid[3], cw_valid[1], cw_valid[0]}),
    .in_ready(),
    .out_data(cw_b),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(42),
    .FLAGS(2),
    .VALIDS(2)
  ) u_sta_a_cw (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data({cw_b[43:4], cw_b[2], cw_b[0]}),
    .in_ready(),
    .out_data(cw_a),
    .out_ready('1)
  );

  // timing strobe, two registers after timing_gen to every partition
  bus_station #(
    .WIDTH(2),
    .FLAGS(1)
  ) u_sta_b_tim03 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(tim_hub),
    .in_ready(),
    .out_data(tim_b03),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(2),
    .FLAGS(1)
  ) u_sta_a_tim03 (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data(tim_b03),
    .in_ready(),
    .out_data(tim_a03),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(2),
    .FLAGS(1)
  ) u_hub_tim (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(tim_hub),
    .in_ready(),
    .out_data(tim_h1),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(2),
    .FLAGS(1)
  ) u_sta_b_tim14 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(tim_h1),
    .in_ready(),
    .out_data(tim_b14),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(2),
    .FLAGS(1)
  ) u_hub_tim25 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(tim_h1),
    .in_ready(),
    .out_data(tim_h25),
    .out_ready('1)
  );

  // sample buses, two registers each before the hub input register
  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_sta_a_smp0 (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data(sb_smp[0]),
    .in_ready(),
    .out_data(smp_mid[0]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_sta_b_smp0 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(smp_mid[0]),
    .in_ready(),
    .out_data(smp_hub[0]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_sta_a_smp3 (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data(sb_smp[3]),
    .in_ready(),
    .out_data(smp_mid[3]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_sta_b_smp3 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(smp_mid[3]),
    .in_ready(),
    .out_data(smp_hub[3]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_sta_b_smp1 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_smp[1]),
    .in_ready(),
    .out_data(smp_mid[1]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_hub_smp1 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(smp_mid[1]),
    .in_ready(),
    .out_data(smp_hub[1]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_sta_b_smp4 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_smp[4]),
    .in_ready(),
    .out_data(smp_mid[4]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_hub_smp4 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(smp_mid[4]),
    .in_ready(),
    .out_data(smp_hub[4]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_hub_smp2_0 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_smp[2]),
    .in_ready(),
    .out_data(smp_mid[2]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_hub_smp2_1 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(smp_mid[2]),
    .in_ready(),
    .out_data(smp_hub[2]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_hub_smp5_0 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_smp[5]),
    .in_ready(),
    .out_data(smp_mid[5]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(37),
    .FLAGS(3),
    .VALIDS(1)
  ) u_hub_smp5_1 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(smp_mid[5]),
    .in_ready(),
    .out_data(smp_hub[5]),
    .out_ready('1)
  );

  // status to the hub
  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_sta_a_sts0 (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data(sb_sts[0]),
    .in_ready(),
    .out_data(sts_a[0]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_sta_b_sts0 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sts_a[0]),
    .in_ready(),
    .out_data(sts_b[0]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_hub_sts0 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sts_b[0]),
    .in_ready(),
    .out_data(sts_hub[0]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_sta_a_sts3 (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data(sb_sts[3]),
    .in_ready(),
    .out_data(sts_a[3]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_sta_b_sts3 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sts_a[3]),
    .in_ready(),
    .out_data(sts_b[3]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_hub_sts3 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sts_b[3]),
    .in_ready(),
    .out_data(sts_hub[3]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_sta_b_sts1 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_sts[1]),
    .in_ready(),
    .out_data(sts_b[1]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_hub_sts1 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sts_b[1]),
    .in_ready(),
    .out_data(sts_hub[1]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_sta_b_sts4 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_sts[4]),
    .in_ready(),
    .out_data(sts_b[4]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_hub_sts4 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sts_b[4]),
    .in_ready(),
    .out_data(sts_hub[4]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_hub_sts2 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_sts[2]),
    .in_ready(),
    .out_data(sts_hub[2]),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(7),
    .FLAGS(3)
  ) u_hub_sts5 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(sb_sts[5]),
    .in_ready(),
    .out_data(sts_hub[5]),
    .out_ready('1)
  );

  // free flags to steer
  bus_station #(
    .WIDTH(2),
    .FLAGS(2)
  ) u_sta_b_free (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data({sb_free[5], sb_free[2]}),
    .in_ready(),
    .out_data(free_b),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(4),
    .FLAGS(4)
  ) u_sta_a_free (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data({free_b[1], sb_free[4], free_b[0], sb_free[1]}),
    .in_ready(),
    .out_data(free_a),
    .out_ready('1)
  );

  // sync and bad index to the hub
  bus_station #(
    .WIDTH(2),
    .FLAGS(2)
  ) u_sta_a_event (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .in_data({bad_index, sync_pulse}),
    .in_ready(),
    .out_data(event_a),
    .out_ready('1)
  );

  bus_station #(
    .WIDTH(2),
    .FLAGS(2)
  ) u_sta_b_event (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_data(event_a),
    .in_ready(),
    .out_data(event_b),
    .out_ready('1)
  );

  // partition inputs
  assign sb_sym_valid = {sym_b[1], sym_a[2], steer_valid[3], sym_b[0], sym_a[0], steer_valid[0]};
  assign sb_sym_word[0] = steer_word;
  assign sb_sym_word[3] = steer_word;
  assign sb_sym_word[1] = sym_a[43:4];
  assign sb_sym_word[4] = sym_a[43:4];
  assign sb_sym_word[2] = sym_b[41:2];
  assign sb_sym_word[5] = sym_b[41:2];

  assign sb_cw_valid = {cw_valid[5], cw_b[3], cw_a[1], cw_valid[2], cw_b[1], cw_a[0]};
  assign sb_cw_word[0] = cw_a[41:2];
  assign sb_cw_word[3] = cw_a[41:2];
  assign sb_cw_word[1] = cw_b[43:4];
  assign sb_cw_word[4] = cw_b[43:4];
  assign sb_cw_word[2] = {cw_addr, cw_data};
  assign sb_cw_word[5] = {cw_addr, cw_data};

  assign sb_tim[0] = tim_a03;
  assign sb_tim[3] = tim_a03;
  assign sb_tim[1] = tim_b14;
  assign sb_tim[4] = tim_b14;
  assign sb_tim[2] = tim_h25;
  assign sb_tim[5] = tim_h25;

  subband u_subband0 (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sb_sym_valid[0]),
    .sym_ready(sb_sym_ready[0]),
    .sym_data(sb_sym_word[0][31:0]),
    .sym_tag(sb_sym_word[0][39:32]),
    .cw_valid(sb_cw_valid[0]),
    .cw_addr(sb_cw_word[0][39:32]),
    .cw_data(sb_cw_word[0][31:0]),
    .tim_strobe(sb_tim[0][0]),
    .tim_subframe(sb_tim[0][1]),
    .smp_valid(sb_smp[0][0]),
    .smp_i(sb_smp[0][19:3]),
    .smp_q(sb_smp[0][36:20]),
    .smp_first(sb_smp[0][2]),
    .smp_mark(sb_smp[0][1]),
    .sts_free(sb_free[0]),
    .sts_loaded(sb_sts[0][3]),
    .sts_bank(sb_sts[0][4]),
    .sts_pending(sb_sts[0][5]),
    .sts_bank_ok(sb_sts[0][6]),
    .sts_late(sb_sts[0][0]),
    .sts_error(sb_sts[0][1]),
    .sts_cfg_error(sb_sts[0][2]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out()
  );

  subband u_subband1 (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sb_sym_valid[1]),
    .sym_ready(sb_sym_ready[1]),
    .sym_data(sb_sym_word[1][31:0]),
    .sym_tag(sb_sym_word[1][39:32]),
    .cw_valid(sb_cw_valid[1]),
    .cw_addr(sb_cw_word[1][39:32]),
    .cw_data(sb_cw_word[1][31:0]),
    .tim_strobe(sb_tim[1][0]),
    .tim_subframe(sb_tim[1][1]),
    .smp_valid(sb_smp[1][0]),
    .smp_i(sb_smp[1][19:3]),
    .smp_q(sb_smp[1][36:20]),
    .smp_first(sb_smp[1][2]),
    .smp_mark(sb_smp[1][1]),
    .sts_free(sb_free[1]),
    .sts_loaded(sb_sts[1][3]),
    .sts_bank(sb_sts[1][4]),
    .sts_pending(sb_sts[1][5]),
    .sts_bank_ok(sb_sts[1][6]),
    .sts_late(sb_sts[1][0]),
    .sts_error(sb_sts[1][1]),
    .sts_cfg_error(sb_sts[1][2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out()
  );

  subband u_subband2 (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sb_sym_valid[2]),
    .sym_ready(sb_sym_ready[2]),
    .sym_data(sb_sym_word[2][31:0]),
    .sym_tag(sb_sym_word[2][39:32]),
    .cw_valid(sb_cw_valid[2]),
    .cw_addr(sb_cw_word[2][39:32]),
    .cw_data(sb_cw_word[2][31:0]),
    .tim_strobe(sb_tim[2][0]),
    .tim_subframe(sb_tim[2][1]),
    .smp_valid(sb_smp[2][0]),
    .smp_i(sb_smp[2][19:3]),
    .smp_q(sb_smp[2][36:20]),
    .smp_first(sb_smp[2][2]),
    .smp_mark(sb_smp[2][1]),
    .sts_free(sb_free[2]),
    .sts_loaded(sb_sts[2][3]),
    .sts_bank(sb_sts[2][4]),
    .sts_pending(sb_sts[2][5]),
    .sts_bank_ok(sb_sts[2][6]),
    .sts_late(sb_sts[2][0]),
    .sts_error(sb_sts[2][1]),
    .sts_cfg_error(sb_sts[2][2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out()
  );

  subband u_subband3 (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sb_sym_valid[3]),
    .sym_ready(sb_sym_ready[3]),
    .sym_data(sb_sym_word[3][31:0]),
    .sym_tag(sb_sym_word[3][39:32]),
    .cw_valid(sb_cw_valid[3]),
    .cw_addr(sb_cw_word[3][39:32]),
    .cw_data(sb_cw_word[3][31:0]),
    .tim_strobe(sb_tim[3][0]),
    .tim_subframe(sb_tim[3][1]),
    .smp_valid(sb_smp[3][0]),
    .smp_i(sb_smp[3][19:3]),
    .smp_q(sb_smp[3][36:20]),
    .smp_first(sb_smp[3][2]),
    .smp_mark(sb_smp[3][1]),
    .sts_free(sb_free[3]),
    .sts_loaded(sb_sts[3][3]),
    .sts_bank(sb_sts[3][4]),
    .sts_pending(sb_sts[3][5]),
    .sts_bank_ok(sb_sts[3][6]),
    .sts_late(sb_sts[3][0]),
    .sts_error(sb_sts[3][1]),
    .sts_cfg_error(sb_sts[3][2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out()
  );

  subband u_subband4 (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sb_sym_valid[4]),
    .sym_ready(sb_sym_ready[4]),
    .sym_data(sb_sym_word[4][31:0]),
    .sym_tag(sb_sym_word[4][39:32]),
    .cw_valid(sb_cw_valid[4]),
    .cw_addr(sb_cw_word[4][39:32]),
    .cw_data(sb_cw_word[4][31:0]),
    .tim_strobe(sb_tim[4][0]),
    .tim_subframe(sb_tim[4][1]),
    .smp_valid(sb_smp[4][0]),
    .smp_i(sb_smp[4][19:3]),
    .smp_q(sb_smp[4][36:20]),
    .smp_first(sb_smp[4][2]),
    .smp_mark(sb_smp[4][1]),
    .sts_free(sb_free[4]),
    .sts_loaded(sb_sts[4][3]),
    .sts_bank(sb_sts[4][4]),
    .sts_pending(sb_sts[4][5]),
    .sts_bank_ok(sb_sts[4][6]),
    .sts_late(sb_sts[4][0]),
    .sts_error(sb_sts[4][1]),
    .sts_cfg_error(sb_sts[4][2]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out()
  );

  subband u_subband5 (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sb_sym_valid[5]),
    .sym_ready(sb_sym_ready[5]),
    .sym_data(sb_sym_word[5][31:0]),
    .sym_tag(sb_sym_word[5][39:32]),
    .cw_valid(sb_cw_valid[5]),
    .cw_addr(sb_cw_word[5][39:32]),
    .cw_data(sb_cw_word[5][31:0]),
    .tim_strobe(sb_tim[5][0]),
    .tim_subframe(sb_tim[5][1]),
    .smp_valid(sb_smp[5][0]),
    .smp_i(sb_smp[5][19:3]),
    .smp_q(sb_smp[5][36:20]),
    .smp_first(sb_smp[5][2]),
    .smp_mark(sb_smp[5][1]),
    .sts_free(sb_free[5]),
    .sts_loaded(sb_sts[5][3]),
    .sts_bank(sb_sts[5][4]),
    .sts_pending(sb_sts[5][5]),
    .sts_bank_ok(sb_sts[5][6]),
    .sts_late(sb_sts[5][0]),
    .sts_error(sb_sts[5][1]),
    .sts_cfg_error(sb_sts[5][2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out()
  );

  // hub: status unpacked per field
  logic [5:0] sts_late;
  logic [5:0] sts_error;
  logic [5:0] sts_cfg_error;
  logic [5:0] sts_loaded;
  logic [5:0] sts_bank;
  logic [5:0] sts_pending;
  logic [5:0] sts_bank_ok;

  always_comb begin
    for (int p = 0; p < NUM_SUBBANDS; p++) begin
      sts_late[p] = sts_hub[p][0];
      sts_error[p] = sts_hub[p][1];
      sts_cfg_error[p] = sts_hub[p][2];
      sts_loaded[p] = sts_hub[p][3];
      sts_bank[p] = sts_hub[p][4];
      sts_pending[p] = sts_hub[p][5];
      sts_bank_ok[p] = sts_hub[p][6];
    end
  end

  // summation and output register
  logic [5:0]  sum_valid;
  logic [5:0]  sum_mark;
  logic [5:0]  sum_first;
  logic [16:0] sum_i [6];
  logic [16:0] sum_q [6];
  logic [1:0]  sum_shift;

  always_comb begin
    for (int p = 0; p < NUM_SUBBANDS; p++) begin
      sum_valid[p] = smp_hub[p][0];
      sum_mark[p] = smp_hub[p][1];
      sum_first[p] = smp_hub[p][2];
      sum_i[p] = smp_hub[p][19:3];
      sum_q[p] = smp_hub[p][36:20];
    end
  end

  logic       sum_clipped;
  logic [5:0] hub_mark;
  logic [5:0] hub_first;

  sum6 u_sum6 (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .in_valid(sum_valid),
    .in_mark(sum_mark),
    .in_first(sum_first),
    .in_i(sum_i),
    .in_q(sum_q),
    .sum_shift(sum_shift),
    .smp_valid(smp_valid),
    .smp_mark(smp_mark),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .sum_clipped(sum_clipped),
    .mark_q(hub_mark),
    .first_q(hub_first)
  );

  // common timing
  logic        run;
  logic        running;
  logic        restart;
  logic [27:0] time_value;

  timing_gen u_timing_gen (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .run(run),
    .sync(event_b[0]),
    .tim_strobe(tim_hub[0]),
    .tim_subframe(tim_hub[1]),
    .running(running),
    .restart(restart),
    .time_value(time_value)
  );

  // register bank
  logic        req;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic        alive;
  logic [31:0] rdata;
  logic [21:0] filter [6];
  logic [5:0]  synth_req;
  logic [5:0]  synth_take;
  logic [5:0]  synth_done;
  logic        synth_busy;
  logic        fwd_valid;
  logic [5:0]  fwd_mask;
  logic [7:0]  fwd_addr;
  logic [31:0] fwd_data;
  logic        fwd_ready;
  logic [5:0]  align_error;
  logic [5:0]  mode_enable;
  logic [1:0]  mode_mu [6];
  logic [5:0]  mode_write;

  reg_bank u_reg_bank (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .alive(alive),
    .rdata(rdata),
    .sts_loaded(sts_loaded),
    .sts_bank(sts_bank),
    .sts_pending(sts_pending),
    .sts_bank_ok(sts_bank_ok),
    .sts_late(sts_late),
    .sts_error(sts_error),
    .sts_cfg_error(sts_cfg_error),
    .bad_index(event_b[1]),
    .sum_clipped(sum_clipped),
    .align_error(align_error),
    .run(run),
    .running(running),
    .time_value(time_value),
    .sum_shift(sum_shift),
    .filter(filter),
    .synth_req(synth_req),
    .synth_take(synth_take),
    .synth_done(synth_done),
    .synth_busy(synth_busy),
    .fwd_valid(fwd_valid),
    .fwd_mask(fwd_mask),
    .fwd_addr(fwd_addr),
    .fwd_data(fwd_data),
    .fwd_ready(fwd_ready),
    .mode_enable(mode_enable),
    .mode_mu(mode_mu),
    .mode_write(mode_write)
  );

  // alignment check of the six partitions' marks and first samples
  align_check u_align_check (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .run(run),
    .running(running),
    .restart(restart),
    .count(time_value[19:0]),
    .mode_enable(mode_enable),
    .mode_mu(mode_mu),
    .mode_write(mode_write),
    .fwd_valid(fwd_valid),
    .fwd_mask(fwd_mask),
    .fwd_addr(fwd_addr),
    .mark(hub_mark),
    .first(hub_first),
    .align_error(align_error)
  );

  // coefficient synthesizer and write bus
  logic        synth_valid;
  logic [5:0]  synth_mask;
  logic [7:0]  synth_addr;
  logic [31:0] synth_data;
  logic        synth_ready;

  coef_synth u_coef_synth (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .filter(filter),
    .synth_req(synth_req),
    .synth_take(synth_take),
    .synth_done(synth_done),
    .busy(synth_busy),
    .sts_pending(sts_pending),
    .sts_bank(sts_bank),
    .wr_valid(synth_valid),
    .wr_mask(synth_mask),
    .wr_addr(synth_addr),
    .wr_data(synth_data),
    .wr_ready(synth_ready)
  );

  cw_arbiter u_cw_arbiter (
    .clk(clk),
    .rst(rst_hub),
    .scan_en(scan_en),
    .synth_valid(synth_valid),
    .synth_mask(synth_mask),
    .synth_addr(synth_addr),
    .synth_data(synth_data),
    .synth_ready(synth_ready),
    .fwd_valid(fwd_valid),
    .fwd_mask(fwd_mask),
    .fwd_addr(fwd_addr),
    .fwd_data(fwd_data),
    .fwd_ready(fwd_ready),
    .cw_valid(cw_valid),
    .cw_addr(cw_addr),
    .cw_data(cw_data)
  );

  // AHB-Lite slave, hclk domain
  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .rst(rst_ahb),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .alive(alive),
    .rdata(rdata)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
