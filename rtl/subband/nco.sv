module nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        phase_tick,
  input  logic        phase_restart,
  input  logic [14:0] freq,
  input  logic        y_valid,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  output logic [16:0] out_i,
  output logic [16:0] out_q
);

  // phase of the coming sample; each step adds k * 2^17, so only bits 31:17
  // move and theta = phase[31:16] has a zero LSB
  // both run on every tick from the first strobe, also while the subband
  // is disabled, so the phase is right whenever it starts
  logic [14:0] phase;
  logic [14:0] step;
  logic        phase_clk;
  logic        step_clk;

  clock_gate u_phase_gate (
    .clk(clk),
    .enable(rst || phase_tick),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (rst || phase_restart) begin
      phase <= '0;
    end else begin
      phase <= phase + step;
    end
  end

  clock_gate u_step_gate (
    .clk(clk),
    .enable(rst || (phase_tick && phase_restart)),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= freq;
    end
  end

  // the phase changes only on the edges its gate opens, so the cycle after
  // one carries the new angle into sincos
  logic               phase_loaded;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  always_ff @(posedge clk) begin
    phase_loaded <= rst || phase_tick;
  end

  sincos #(
    .GATED(1'b1)
  ) u_sincos (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .theta_valid(phase_loaded),
    .theta({phase, 1'b0}),
    .sin_out(sine),
    .cos_out(cosine)
  );

  // the mixer forms the products of I in the y_valid cycle and those of Q in
  // the next, two at a time, each from four slices of the sine or cosine; the
  // slices are summed a cycle later and the pair one cycle after that
  logic [2:0] mix_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mix_valid <= '0;
    end else begin
      mix_valid <= {mix_valid[1:0], y_valid};
    end
  end

  // products: I takes y.i*C and y.q*S, Q takes y.i*S and y.q*C
  logic               product_clk;
  logic               product_second;
  logic signed [15:0] first_factor;
  logic signed [15:0] second_factor;
  logic signed [19:0] first_slice [4];
  logic signed [19:0] second_slice [4];

  assign first_factor = mix_valid[0] ? sine : cosine;
  assign second_factor = mix_valid[0] ? cosine : sine;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(rst || y_valid || mix_valid[0]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_second <= mix_valid[0];
    for (int k = 0; k < 3; k++) begin
      first_slice[k] <= $signed(y_i) * $signed({1'b0, first_factor[4 * k +: 4]});
      second_slice[k] <= $signed(y_q) * $signed({1'b0, second_factor[4 * k +: 4]});
    end
    first_slice[3] <= $signed(y_i) * $signed(first_factor[15:12]);
    second_slice[3] <= $signed(y_q) * $signed(second_factor[15:12]);
  end

  // whole products
  logic               pair_clk;
  logic               pair_second;
  logic signed [31:0] first_product;
  logic signed [31:0] second_product;

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(rst || mix_valid[0] || mix_valid[1]),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_second <= product_second;
    first_product <= 32'(first_slice[0]) + (32'(first_slice[1]) <<< 4) + (32'(first_slice[2]) <<< 8) + (32'(first_slice[3]) <<< 12);
    second_product <= 32'(second_slice[0]) + (32'(second_slice[1]) <<< 4) + (32'(second_slice[2]) <<< 8) + (32'(second_slice[3]) <<< 12);
  end

  // sums with round_15; |result| stays within 17 bits, so no saturation
  logic signed [32:0] mix_sum;
  logic               run_last;
  logic               run_fall;
  logic               out_i_clk;
  logic               out_q_clk;

  assign mix_sum = (pair_second ? 33'(first_product) + 33'(second_product) : 33'(first_product) - 33'(second_product)) + 33'sd16384;

  // the outputs are cleared once when ticking falls and then stay zero
  always_ff @(posedge clk) begin
    if (rst) begin
      run_last <= 1'b0;
    end else begin
      run_last <= run;
    end
  end

  assign run_fall = run_last && !run;

  clock_gate u_out_i_gate (
    .clk(clk),
    .enable(rst || mix_valid[1] || run_fall),
    .test_enable(scan_en),
    .gated_clk(out_i_clk)
  );

  always_ff @(posedge out_i_clk) begin
    if (rst || !run) begin
      out_i <= '0;
    end else begin
      out_i <= mix_sum[31:15];
    end
  end

  clock_gate u_out_q_gate (
    .clk(clk),
    .enable(rst || (mix_valid[2] && !mix_valid[1]) || run_fall),
    .test_enable(scan_en),
    .gated_clk(out_q_clk)
  );

  always_ff @(posedge out_q_clk) begin
    if (rst || !run) begin
      out_q <= '0;
    end else begin
      out_q <= mix_sum[31:15];
    end
  end

endmodule
