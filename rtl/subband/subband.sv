module subband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic [7:0]  sym_tag,
  output logic        sym_ready,
  input  logic        cw_valid,
  input  logic [7:0]  cw_addr,
  input  logic [31:0] cw_data,
  input  logic        tim_strobe,
  input  logic        tim_subframe,
  output logic        smp_valid,
  output logic [16:0] smp_i,
  output logic [16:0] smp_q,
  output logic        smp_first,
  output logic        smp_mark,
  output logic        sts_free,
  output logic        sts_loaded,
  output logic        sts_bank,
  output logic        sts_pending,
  output logic        sts_bank_ok,
  output logic        sts_late,
  output logic        sts_error,
  output logic        sts_cfg_error,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst;
  logic run;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // a word is transferred in the cycle in which the port sees sym_valid and
  // sym_ready, so the symbol input has a skid station with a registered ready
  // that follows the symbol path's own ready; words still in the station when
  // run falls are dropped with the buffers
  logic        word_valid;
  logic [31:0] word_data;
  logic [7:0]  word_tag;
  logic        word_ready;
  logic        skid_full;
  logic [31:0] skid_data;
  logic [7:0]  skid_tag;
  logic        word_open;
  logic        word_take;
  logic        skid_next;

  assign word_open = !word_valid || word_ready;
  assign word_take = sym_ready && sym_valid;
  assign skid_next = skid_full ? !word_open : word_take && !word_open;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      word_valid <= 1'b0;
      skid_full <= 1'b0;
      sym_ready <= 1'b0;
    end else begin
      if (word_open) begin
        word_valid <= skid_full || word_take;
      end
      skid_full <= skid_next;
      sym_ready <= !skid_next && word_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (word_open && skid_full) begin
      word_data <= skid_data;
      word_tag <= skid_tag;
    end else if (word_open && word_take) begin
      word_data <= sym_data;
      word_tag <= sym_tag;
    end
    if (word_take && !word_open) begin
      skid_data <= sym_data;
      skid_tag <= sym_tag;
    end
  end

  // write bus and timing inputs
  logic        cw_valid_q;
  logic [7:0]  cw_addr_q;
  logic [31:0] cw_data_q;
  logic        strobe_q;
  logic        subframe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid_q <= 1'b0;
      strobe_q <= 1'b0;
      subframe_q <= 1'b0;
    end else begin
      cw_valid_q <= cw_valid;
      strobe_q <= tim_strobe;
      subframe_q <= tim_subframe;
    end
  end

  always_ff @(posedge clk) begin
    cw_addr_q <= cw_addr;
    cw_data_q <= cw_data;
  end

  // control
  logic         mode_enable;
  logic [1:0]   mode_mu;
  logic [1:0]   mode_size;
  logic         mode_supported;
  logic [14:0]  nco_freq;
  logic [9:0]   scale;
  logic         swap_req;
  logic         swap_cancel;
  logic [5:0]   len0;
  logic [5:0]   len1;
  logic         coef_we;
  logic [4:0]   coef_word;
  logic [255:0] coef_data;
  logic         tw_we;
  logic [7:0]   tw_addr;
  logic [31:0]  tw_data;
  logic         loaded;
  logic         cfg_error;

  sb_regs u_sb_regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cw_valid(cw_valid_q),
    .cw_addr(cw_addr_q),
    .cw_data(cw_data_q),
    .mode_enable(mode_enable),
    .mode_mu(mode_mu),
    .mode_size(mode_size),
    .mode_supported(mode_supported),
    .nco_freq(nco_freq),
    .scale(scale),
    .swap_req(swap_req),
    .swap_cancel(swap_cancel),
    .len0(len0),
    .len1(len1),
    .coef_we(coef_we),
    .coef_word(coef_word),
    .coef_data(coef_data),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .loaded(loaded),
    .cfg_error(cfg_error)
  );

  logic       ticking;
  logic [1:0] mu;
  logic [1:0] nsize;
  logic [1:0] rate;
  logic       x_tick;
  logic       slot_first;
  logic [4:0] slot_num;
  logic       slot_parity;
  logic       y_tick;
  logic [5:0] u;
  logic       phase_restart;
  logic       smp_tick;
  logic       mark;
  logic       first;
  logic       hist_done;
  logic       x_valid;
  logic       x_first;
  logic       played;

  sb_timing u_sb_timing (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .strobe(strobe_q),
    .subframe(subframe_q),
    .mode_enable(mode_enable),
    .mode_mu(mode_mu),
    .mode_size(mode_size),
    .mode_supported(mode_supported),
    .hist_done(hist_done),
    .x_valid(x_valid),
    .x_first(x_first),
    .played(played),
    .run(run),
    .ticking(ticking),
    .mu(mu),
    .nsize(nsize),
    .rate(rate),
    .x_tick(x_tick),
    .slot_first(slot_first),
    .slot_num(slot_num),
    .slot_parity(slot_parity),
    .y_tick(y_tick),
    .u(u),
    .phase_restart(phase_restart),
    .smp_tick(smp_tick),
    .mark(mark),
    .first(first)
  );

  // symbol path
  logic        accept;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic        x_play;
  logic        free;
  logic        late;
  logic        error;
  logic        bank;
  logic        pending;
  logic        bank_ok;

  assign accept = run && loaded && bank_ok;

  symbol_path u_symbol_path (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(run),
    .accept(accept),
    .mu(mu),
    .nsize(nsize),
    .rate(rate),
    .sym_valid(word_valid),
    .sym_data(word_data),
    .sym_tag(word_tag),
    .sym_ready(word_ready),
    .scale(scale),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .x_tick(x_tick),
    .slot_first(slot_first),
    .slot_num(slot_num),
    .slot_parity(slot_parity),
    .x_valid(x_valid),
    .x_i(x_i),
    .x_q(x_q),
    .x_first(x_first),
    .x_play(x_play),
    .played(played),
    .free(free),
    .late(late),
    .error(error)
  );

  // filter
  logic        z_valid;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic        coef_drop;

  fir u_fir (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rate(rate),
    .run(ticking),
    .x_valid(x_valid),
    .x_i(x_i),
    .x_q(x_q),
    .x_first(x_first),
    .x_play(x_play),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .coef_we(coef_we),
    .coef_word(coef_word),
    .coef_data(coef_data),
    .len0(len0),
    .len1(len1),
    .swap_req(swap_req),
    .swap_cancel(swap_cancel),
    .bank(bank),
    .pending(pending),
    .bank_ok(bank_ok),
    .coef_drop(coef_drop),
    .hist_done(hist_done)
  );

  // output
  logic        y_valid;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [16:0] mix_i;
  logic [16:0] mix_q;

  interp u_interp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(ticking),
    .z_valid(z_valid),
    .z_i(z_i),
    .z_q(z_q),
    .y_tick(y_tick),
    .u(u),
    .y_valid(y_valid),
    .y_i(y_i),
    .y_q(y_q)
  );

  nco u_nco (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(ticking),
    .phase_tick(y_tick),
    .phase_restart(phase_restart),
    .freq(nco_freq),
    .y_valid(y_valid),
    .y_i(y_i),
    .y_q(y_q),
    .out_i(mix_i),
    .out_q(mix_q)
  );

  // output and status registers
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
      smp_first <= 1'b0;
      smp_mark <= 1'b0;
      sts_free <= 1'b0;
      sts_loaded <= 1'b0;
      sts_bank <= 1'b0;
      sts_pending <= 1'b0;
      sts_bank_ok <= 1'b0;
      sts_late <= 1'b0;
      sts_error <= 1'b0;
      sts_cfg_error <= 1'b0;
    end else begin
      smp_valid <= smp_tick;
      smp_i <= smp_tick ? mix_i : '0;
      smp_q <= smp_tick ? mix_q : '0;
      smp_first <= first;
      smp_mark <= mark;
      sts_free <= free && accept;
      sts_loaded <= loaded;
      sts_bank <= bank;
      sts_pending <= pending;
      sts_bank_ok <= bank_ok;
      sts_late <= late;
      sts_error <= error;
      sts_cfg_error <= cfg_error || coef_drop;
    end
  end

endmodule
