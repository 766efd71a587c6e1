module interp (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        z_valid,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  input  logic        y_tick,
  input  logic [5:0]  u,
  output logic        y_valid,
  output logic [15:0] y_i,
  output logic [15:0] y_q
);

  // window of the four newest filtered samples, index 3 the newest
  logic signed [15:0] window_i [4];
  logic signed [15:0] window_q [4];
  logic               window_dirty;
  logic               window_change;
  logic               window_clk;

  // one gated clock per register group; the window and its differences move
  // once in S cycles and the stages once in three
  assign window_change = z_valid || (!run && window_dirty);

  clock_gate u_window_gate (
    .clk(clk),
    .enable(rst || window_change),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst || !run) begin
      for (int k = 0; k < 4; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        window_i[k] <= window_i[k + 1];
        window_q[k] <= window_q[k + 1];
      end
      window_i[3] <= z_i;
      window_q[3] <= z_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_dirty <= 1'b0;
    end else if (z_valid && run) begin
      window_dirty <= 1'b1;
    end else if (!run) begin
      window_dirty <= 1'b0;
    end
  end

  // d1, d2 and d3 follow the window in two stages, loaded in the two cycles
  // after it moves and before the first y_tick that reads them
  logic [1:0] diff_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_load <= '0;
    end else begin
      diff_load <= {diff_load[0], window_change};
    end
  end

  // partial differences
  logic               diff_clk;
  logic signed [16:0] inner_i;
  logic signed [16:0] inner_q;
  logic signed [16:0] outer_i;
  logic signed [16:0] outer_q;
  logic signed [17:0] lead_i;
  logic signed [17:0] lead_q;

  clock_gate u_diff_gate (
    .clk(clk),
    .enable(rst || diff_load[0]),
    .test_enable(scan_en),
    .gated_clk(diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    inner_i <= 17'(window_i[1]) - 17'(window_i[2]);
    inner_q <= 17'(window_q[1]) - 17'(window_q[2]);
    outer_i <= 17'(window_i[3]) - 17'(window_i[0]);
    outer_q <= 17'(window_q[3]) - 17'(window_q[0]);
    lead_i <= 18'(window_i[0]) * 2 - 18'(window_i[3]);
    lead_q <= 18'(window_q[0]) * 2 - 18'(window_q[3]);
  end

  // d2 = 2*x0 - 5*x1 + 4*x2 - x3, d3 = x3 - x0 + 3*(x1 - x2); the window
  // still holds the same samples
  logic               poly_clk;
  logic signed [15:0] x1_i;
  logic signed [15:0] x1_q;
  logic signed [16:0] d1_i;
  logic signed [16:0] d1_q;
  logic signed [19:0] d2_i;
  logic signed [19:0] d2_q;
  logic signed [18:0] d3_i;
  logic signed [18:0] d3_q;

  clock_gate u_poly_gate (
    .clk(clk),
    .enable(rst || diff_load[1]),
    .test_enable(scan_en),
    .gated_clk(poly_clk)
  );

  always_ff @(posedge poly_clk) begin
    x1_i <= window_i[1];
    x1_q <= window_q[1];
    d1_i <= 17'(window_i[2]) - 17'(window_i[0]);
    d1_q <= 17'(window_q[2]) - 17'(window_q[0]);
    d2_i <= 20'(lead_i) - (20'(inner_i) <<< 2) - 20'(window_i[1]);
    d2_q <= 20'(lead_q) - (20'(inner_q) <<< 2) - 20'(window_q[1]);
    d3_i <= 19'(outer_i) + 19'(inner_i) + (19'(inner_i) <<< 1);
    d3_q <= 19'(outer_q) + 19'(inner_q) + (19'(inner_q) <<< 1);
  end

  // valid along the stages; a tick while run is clear starts nothing, so a
  // disabled subband leaves the stages unclocked
  logic       tick_live;
  logic [5:0] stage_valid;

  assign tick_live = y_tick && run;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], tick_live};
    end
  end

  assign y_valid = stage_valid[5];

  // each Horner step takes two stages, the product of u with the running sum
  // and then its sum with the shifted addend and the rounding constant

  // u * d3
  logic               stage1_clk;
  logic [5:0]         u_s1;
  logic signed [15:0] x1_i_s1;
  logic signed [15:0] x1_q_s1;
  logic signed [16:0] d1_i_s1;
  logic signed [16:0] d1_q_s1;
  logic signed [19:0] d2_i_s1;
  logic signed [19:0] d2_q_s1;
  logic signed [21:0] p2_low_i_s1;
  logic signed [21:0] p2_low_q_s1;
  logic signed [21:0] p2_high_i_s1;
  logic signed [21:0] p2_high_q_s1;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rst || tick_live),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    u_s1 <= u;
    x1_i_s1 <= x1_i;
    x1_q_s1 <= x1_q;
    d1_i_s1 <= d1_i;
    d1_q_s1 <= d1_q;
    d2_i_s1 <= d2_i;
    d2_q_s1 <= d2_q;
    p2_low_i_s1 <= d3_i * $signed({1'b0, u[2:0]});
    p2_low_q_s1 <= d3_q * $signed({1'b0, u[2:0]});
    p2_high_i_s1 <= d3_i * $signed({1'b0, u[5:3]});
    p2_high_q_s1 <= d3_q * $signed({1'b0, u[5:3]});
  end

  // t2 = d2 + round_6(u * d3)
  logic               stage2_clk;
  logic signed [26:0] t2_i_sum;
  logic signed [26:0] t2_q_sum;
  logic [5:0]         u_s2;
  logic signed [15:0] x1_i_s2;
  logic signed [15:0] x1_q_s2;
  logic signed [16:0] d1_i_s2;
  logic signed [16:0] d1_q_s2;
  logic signed [20:0] t2_i_s2;
  logic signed [20:0] t2_q_s2;

  assign t2_i_sum = 27'(p2_low_i_s1) + (27'(p2_high_i_s1) <<< 3) + (27'(d2_i_s1) <<< 6) + 27'sd32;
  assign t2_q_sum = 27'(p2_low_q_s1) + (27'(p2_high_q_s1) <<< 3) + (27'(d2_q_s1) <<< 6) + 27'sd32;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(rst || stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    u_s2 <= u_s1;
    x1_i_s2 <= x1_i_s1;
    x1_q_s2 <= x1_q_s1;
    d1_i_s2 <= d1_i_s1;
    d1_q_s2 <= d1_q_s1;
    t2_i_s2 <= t2_i_sum[26:6];
    t2_q_s2 <= t2_q_sum[26:6];
  end

  // u * t2
  logic               stage3_clk;
  logic [5:0]         u_s3;
  logic signed [15:0] x1_i_s3;
  logic signed [15:0] x1_q_s3;
  logic signed [16:0] d1_i_s3;
  logic signed [16:0] d1_q_s3;
  logic signed [23:0] p1_low_i_s3;
  logic signed [23:0] p1_low_q_s3;
  logic signed [23:0] p1_high_i_s3;
  logic signed [23:0] p1_high_q_s3;

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(rst || stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    u_s3 <= u_s2;
    x1_i_s3 <= x1_i_s2;
    x1_q_s3 <= x1_q_s2;
    d1_i_s3 <= d1_i_s2;
    d1_q_s3 <= d1_q_s2;
    p1_low_i_s3 <= t2_i_s2 * $signed({1'b0, u_s2[2:0]});
    p1_low_q_s3 <= t2_q_s2 * $signed({1'b0, u_s2[2:0]});
    p1_high_i_s3 <= t2_i_s2 * $signed({1'b0, u_s2[5:3]});
    p1_high_q_s3 <= t2_q_s2 * $signed({1'b0, u_s2[5:3]});
  end

  // t1 = d1 + round_6(u * t2)
  logic               stage4_clk;
  logic signed [27:0] t1_i_sum;
  logic signed [27:0] t1_q_sum;
  logic [5:0]         u_s4;
  logic signed [15:0] x1_i_s4;
  logic signed [15:0] x1_q_s4;
  logic signed [20:0] t1_i_s4;
  logic signed [20:0] t1_q_s4;

  assign t1_i_sum = 28'(p1_low_i_s3) + (28'(p1_high_i_s3) <<< 3) + (28'(d1_i_s3) <<< 6) + 28'sd32;
  assign t1_q_sum = 28'(p1_low_q_s3) + (28'(p1_high_q_s3) <<< 3) + (28'(d1_q_s3) <<< 6) + 28'sd32;

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(rst || stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    u_s4 <= u_s3;
    x1_i_s4 <= x1_i_s3;
    x1_q_s4 <= x1_q_s3;
    t1_i_s4 <= 21'(t1_i_sum >>> 6);
    t1_q_s4 <= 21'(t1_q_sum >>> 6);
  end

  // u * t1
  logic               stage5_clk;
  logic signed [15:0] x1_i_s5;
  logic signed [15:0] x1_q_s5;
  logic signed [23:0] p0_low_i_s5;
  logic signed [23:0] p0_low_q_s5;
  logic signed [23:0] p0_high_i_s5;
  logic signed [23:0] p0_high_q_s5;

  clock_gate u_stage5_gate (
    .clk(clk),
    .enable(rst || stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    x1_i_s5 <= x1_i_s4;
    x1_q_s5 <= x1_q_s4;
    p0_low_i_s5 <= t1_i_s4 * $signed({1'b0, u_s4[2:0]});
    p0_low_q_s5 <= t1_q_s4 * $signed({1'b0, u_s4[2:0]});
    p0_high_i_s5 <= t1_i_s4 * $signed({1'b0, u_s4[5:3]});
    p0_high_q_s5 <= t1_q_s4 * $signed({1'b0, u_s4[5:3]});
  end

  // y = sat16(x1 + round_7(u * t1))
  logic               output_clk;
  logic signed [28:0] y_i_sum;
  logic signed [28:0] y_q_sum;
  logic signed [21:0] y_i_full;
  logic signed [21:0] y_q_full;

  assign y_i_sum = 29'(p0_low_i_s5) + (29'(p0_high_i_s5) <<< 3) + (29'(x1_i_s5) <<< 7) + 29'sd64;
  assign y_q_sum = 29'(p0_low_q_s5) + (29'(p0_high_q_s5) <<< 3) + (29'(x1_q_s5) <<< 7) + 29'sd64;
  assign y_i_full = y_i_sum[28:7];
  assign y_q_full = y_q_sum[28:7];

  clock_gate u_output_gate (
    .clk(clk),
    .enable(rst || stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (y_i_full > 22'sd32767) begin
      y_i <= 16'h7fff;
    end else if (y_i_full < -22'sd32768) begin
      y_i <= 16'h8000;
    end else begin
      y_i <= y_i_full[15:0];
    end
    if (y_q_full > 22'sd32767) begin
      y_q <= 16'h7fff;
    end else if (y_q_full < -22'sd32768) begin
      y_q <= 16'h8000;
    end else begin
      y_q <= y_q_full[15:0];
    end
  end

endmodule
