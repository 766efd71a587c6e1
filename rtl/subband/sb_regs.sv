module sb_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cw_valid,
  input  logic [7:0]   cw_addr,
  input  logic [31:0]  cw_data,
  output logic         mode_enable,
  output logic [1:0]   mode_mu,
  output logic [1:0]   mode_size,
  output logic         mode_supported,
  output logic [14:0]  nco_freq,
  output logic [9:0]   scale,
  output logic         swap_req,
  output logic         swap_cancel,
  output logic [5:0]   len0,
  output logic [5:0]   len1,
  output logic         coef_we,
  output logic [4:0]   coef_word,
  output logic [255:0] coef_data,
  output logic         tw_we,
  output logic [7:0]   tw_addr,
  output logic [31:0]  tw_data,
  output logic         loaded,
  output logic         cfg_error
);

  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_NCO = 8'h01;
  localparam logic [7:0] ADDR_SCALE = 8'h02;
  localparam logic [7:0] ADDR_BANK_CTRL = 8'h03;
  localparam logic [7:0] ADDR_LEN0 = 8'h04;
  localparam logic [7:0] ADDR_LEN1 = 8'h05;
  localparam logic [7:0] ADDR_COEF_PTR = 8'h06;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h80;
  localparam logic [7:0] ADDR_TWIDDLE_DATA = 8'h81;

  // spacing and size pairs of the table of rates: 1 <= mu + size <= 3
  function automatic logic supported(input logic [1:0] mu, input logic [1:0] size);
    logic [2:0] sum;
    sum = {1'b0, mu} + {1'b0, size};
    return mu != 2'd3 && size != 2'd3 && sum >= 3'd1 && sum <= 3'd3;
  endfunction

  // mode; while enabled only a write that clears enable is taken
  logic mode_write;

  assign mode_write = cw_valid && cw_addr == ADDR_MODE && (!mode_enable || !cw_data[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_enable <= 1'b0;
      mode_mu <= '0;
      mode_size <= '0;
      mode_supported <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_error <= mode_write && cw_data[4] && !supported(cw_data[1:0], cw_data[3:2]);
      if (mode_write) begin
        mode_enable <= cw_data[4];
        mode_mu <= cw_data[1:0];
        mode_size <= cw_data[3:2];
        mode_supported <= supported(cw_data[1:0], cw_data[3:2]);
      end
    end
  end

  // frequency and scaling
  logic nco_freq_clk;
  logic scale_clk;

  clock_gate u_nco_freq_gate (
    .clk(clk),
    .enable(rst || (cw_valid && cw_addr == ADDR_NCO)),
    .test_enable(scan_en),
    .gated_clk(nco_freq_clk)
  );

  always_ff @(posedge nco_freq_clk) begin
    if (rst) begin
      nco_freq <= '0;
    end else begin
      nco_freq <= cw_data[14:0];
    end
  end

  clock_gate u_scale_gate (
    .clk(clk),
    .enable(rst || (cw_valid && cw_addr == ADDR_SCALE)),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (rst) begin
      scale <= 10'h3ff;
    end else begin
      scale <= cw_data[9:0];
    end
  end

  // lengths and swap requests
  always_ff @(posedge clk) begin
    if (rst) begin
      len0 <= '0;
      len1 <= '0;
      swap_req <= 1'b0;
      swap_cancel <= 1'b0;
    end else begin
      swap_req <= cw_valid && cw_addr == ADDR_BANK_CTRL && cw_data[0];
      swap_cancel <= cw_valid && cw_addr == ADDR_BANK_CTRL && cw_data[1];
      if (cw_valid && cw_addr == ADDR_LEN0) begin
        len0 <= cw_data[5:0];
      end
      if (cw_valid && cw_addr == ADDR_LEN1) begin
        len1 <= cw_data[5:0];
      end
    end
  end

  // coefficient pairs gather in the word; the eighth pair releases it
  logic [7:0] coef_ptr;
  logic       pair_write;
  logic       pointer_write;
  logic       coef_ptr_clk;

  assign pair_write = cw_valid && cw_addr == ADDR_COEF_DATA;
  assign pointer_write = cw_valid && cw_addr == ADDR_COEF_PTR;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_we <= 1'b0;
      coef_word <= '0;
    end else begin
      coef_we <= pair_write && coef_ptr[2:0] == 3'd7;
      if (pair_write) begin
        coef_word <= coef_ptr[7:3];
      end
    end
  end

  clock_gate u_coef_ptr_gate (
    .clk(clk),
    .enable(rst || pointer_write || pair_write),
    .test_enable(scan_en),
    .gated_clk(coef_ptr_clk)
  );

  always_ff @(posedge coef_ptr_clk) begin
    if (rst) begin
      coef_ptr <= '0;
    end else if (pointer_write) begin
      coef_ptr <= cw_data[7:0];
    end else begin
      coef_ptr <= coef_ptr + 8'd1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_pair
    logic        pair_clk;
    logic [31:0] pair;

    clock_gate u_pair_gate (
      .clk(clk),
      .enable(rst || (pair_write && coef_ptr[2:0] == 3'(k))),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair <= cw_data;
    end

    assign coef_data[32 * k +: 32] = pair;
  end

  // twiddle table, written once after reset
  logic [8:0] tw_count;
  logic       tw_count_clk;

  assign loaded = tw_count[8];
  assign tw_we = cw_valid && cw_addr == ADDR_TWIDDLE_DATA && !loaded;
  assign tw_addr = tw_count[7:0];
  assign tw_data = cw_data;

  clock_gate u_tw_count_gate (
    .clk(clk),
    .enable(rst || tw_we),
    .test_enable(scan_en),
    .gated_clk(tw_count_clk)
  );

  always_ff @(posedge tw_count_clk) begin
    if (rst) begin
      tw_count <= '0;
    end else begin
      tw_count <= tw_count + 9'd1;
    end
  end

endmodule
