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
  logic               window_enable;
  logic               window_clk;

  // one gated clock per register group; the window moves once in S cycles and
  // the stages once in three
  assign window_enable = rst || z_valid || (!run && window_dirty);

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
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

  // valid along the stages
  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], y_tick};
    end
  end

  assign y_valid = stage_valid[3];

  // differences
  logic               stage1_clk;
  logic [5:0]         u_s1;
  logic signed [15:0] x1_i_s1;
  logic signed [15:0] x1_q_s1;
  logic signed [16:0] d1_i_s1;
  logic signed [16:0] d1_q_s1;
  logic signed [19:0] d2_i_s1;
  logic signed [19:0] d2_q_s1;
  logic signed [18:0] d3_i_s1;
  logic signed [18:0] d3_q_s1;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(rst || y_tick),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    u_s1 <= u;
    x1_i_s1 <= window_i[1];
    x1_q_s1 <= window_q[1];
    d1_i_s1 <= 17'(window_i[2]) - 17'(window_i[0]);
    d1_q_s1 <= 17'(window_q[2]) - 17'(window_q[0]);
    d2_i_s1 <= 20'(window_i[0]) * 2 - 20'(window_i[1]) * 5 + 20'(window_i[2]) * 4 - 20'(window_i[3]);
    d2_q_s1 <= 20'(window_q[0]) * 2 - 20'(window_q[1]) * 5 + 20'(window_q[2]) * 4 - 20'(window_q[3]);
    d3_i_s1 <= 19'(window_i[3]) - 19'(window_i[0]) + (19'(window_i[1]) - 19'(window_i[2])) * 3;
    d3_q_s1 <= 19'(window_q[3]) - 19'(window_q[0]) + (19'(window_q[1]) - 19'(window_q[2])) * 3;
  end

  // t2 = d2 + round_6(u * d3)
  logic               stage2_clk;
  logic signed [6:0]  weight_s1;
  logic signed [26:0] t2_i_sum;
  logic signed [26:0] t2_q_sum;
  logic [5:0]         u_s2;
  logic signed [15:0] x1_i_s2;
  logic signed [15:0] x1_q_s2;
  logic signed [16:0] d1_i_s2;
  logic signed [16:0] d1_q_s2;
  logic signed [20:0] t2_i_s2;
  logic signed [20:0] t2_q_s2;

  assign weight_s1 = $signed({1'b0, u_s1});
  assign t2_i_sum = weight_s1 * d3_i_s1 + (27'(d2_i_s1) <<< 6) + 27'sd32;
  assign t2_q_sum = weight_s1 * d3_q_s1 + (27'(d2_q_s1) <<< 6) + 27'sd32;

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

  // t1 = d1 + round_6(u * t2)
  logic               stage3_clk;
  logic signed [6:0]  weight_s2;
  logic signed [27:0] t1_i_sum;
  logic signed [27:0] t1_q_sum;
  logic [5:0]         u_s3;
  logic signed [15:0] x1_i_s3;
  logic signed [15:0] x1_q_s3;
  logic signed [20:0] t1_i_s3;
  logic signed [20:0] t1_q_s3;

  assign weight_s2 = $signed({1'b0, u_s2});
  assign t1_i_sum = weight_s2 * t2_i_s2 + (28'(d1_i_s2) <<< 6) + 28'sd32;
  assign t1_q_sum = weight_s2 * t2_q_s2 + (28'(d1_q_s2) <<< 6) + 28'sd32;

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
    t1_i_s3 <= 21'(t1_i_sum >>> 6);
    t1_q_s3 <= 21'(t1_q_sum >>> 6);
  end

  // y = sat16(x1 + round_7(u * t1))
  logic               output_clk;
  logic signed [6:0]  weight_s3;
  logic signed [28:0] y_i_sum;
  logic signed [28:0] y_q_sum;
  logic signed [21:0] y_i_full;
  logic signed [21:0] y_q_full;

  assign weight_s3 = $signed({1'b0, u_s3});
  assign y_i_sum = weight_s3 * t1_i_s3 + (29'(x1_i_s3) <<< 7) + 29'sd64;
  assign y_q_sum = weight_s3 * t1_q_s3 + (29'(x1_q_s3) <<< 7) + 29'sd64;
  assign y_i_full = y_i_sum[28:7];
  assign y_q_full = y_q_sum[28:7];

  clock_gate u_output_gate (
    .clk(clk),
    .enable(rst || stage_valid[2]),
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
