module sincos #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        theta_valid,
  input  logic [15:0] theta,
  output logic [15:0] sin_out,
  output logic [15:0] cos_out
);

  // stage clocks; when gated, stage k is clocked only in the cycle that
  // theta_valid reaches it, because its input changes in no other cycle
  logic [10:0] stage_clk;

  if (GATED) begin : g_gate
    logic [10:1] stage_valid;
    logic [10:0] stage_load;

    // reset sets the whole line, so that every stage loaded by the reset
    // edges passes its value on down the pipeline
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '1;
      end else begin
        stage_valid <= {stage_valid[9:1], theta_valid};
      end
    end

    assign stage_load = {stage_valid, theta_valid};

    for (genvar k = 0; k < 11; k++) begin : g_stage
      clock_gate u_stage_gate (
        .clk(clk),
        .enable(rst || stage_load[k]),
        .test_enable(scan_en),
        .gated_clk(stage_clk[k])
      );
    end
  end else begin : g_free
    assign stage_clk = {11{clk}};
  end

  // both polynomials run side by side, a on x and b on 16384 - x; every
  // product is cut into slices of at most five bits of one operand in one
  // stage and summed in the next, because an 8-bit slice does not leave the
  // slow corner enough margin

  logic [15:0] theta_q;

  always_ff @(posedge stage_clk[0]) begin
    theta_q <= theta;
  end

  // square in three parts, x = 128h + l
  logic [1:0]  quad_s1;
  logic [13:0] x_s1;
  logic [13:0] square_high_s1;
  logic [13:0] square_cross_s1;
  logic [13:0] square_low_s1;

  always_ff @(posedge stage_clk[1]) begin
    quad_s1 <= theta_q[15:14];
    x_s1 <= theta_q[13:0];
    square_high_s1 <= theta_q[13:7] * theta_q[13:7];
    square_cross_s1 <= theta_q[13:7] * theta_q[6:0];
    square_low_s1 <= theta_q[6:0] * theta_q[6:0];
  end

  // t2a = x^2 >> 14, and the x terms of the first b coefficient
  logic [27:0] square;
  logic [1:0]  quad_s2;
  logic [13:0] x_s2;
  logic [13:0] t2a_s2;
  logic [22:0] p1b_base_s2;

  assign square = (28'(square_high_s1) << 14) + (28'(square_cross_s1) << 8) + 28'(square_low_s1);

  always_ff @(posedge stage_clk[2]) begin
    quad_s2 <= quad_s1;
    x_s2 <= x_s1;
    t2a_s2 <= square[27:14];
    p1b_base_s2 <= 23'(2461 << 13) + 23'(143 * x_s1);
  end

  // first coefficient, always 2461 to 2604, so bits 11:10 are not stored;
  // (16384 - x)^2 >> 14 equals 16384 - 2x + (x^2 >> 14)
  logic [23:0] p1a_sum;
  logic [23:0] p1b_sum;
  logic [1:0]  quad_s3;
  logic [13:0] x_s3;
  logic [13:0] t2a_s3;
  logic [14:0] t2b_s3;
  logic [9:0]  p1a_s3;
  logic [9:0]  p1b_s3;

  assign p1a_sum = 24'(2604 << 14) - 24'(143 * t2a_s2);
  assign p1b_sum = {p1b_base_s2, 1'b0} - 24'(143 * t2a_s2);

  always_ff @(posedge stage_clk[3]) begin
    quad_s3 <= quad_s2;
    x_s3 <= x_s2;
    t2a_s3 <= t2a_s2;
    t2b_s3 <= 15'(16384 - 2 * x_s2 + t2a_s2);
    p1a_s3 <= p1a_sum[23:14];
    p1b_s3 <= p1b_sum[23:14];
  end

  // second coefficient products, (2048 + p1) * t2 with the 2048 * t2 term
  // taken into the constant, whose low 11 bits are all ones
  logic [1:0]  quad_s4;
  logic [13:0] x_s4;
  logic [13:0] t2a_s4;
  logic [14:0] t2b_s4;
  logic [15:0] k2a_s4;
  logic [15:0] k2b_s4;
  logic [18:0] p2a_low_s4;
  logic [18:0] p2a_high_s4;
  logic [19:0] p2b_low_s4;
  logic [19:0] p2b_high_s4;

  always_ff @(posedge stage_clk[4]) begin
    quad_s4 <= quad_s3;
    x_s4 <= x_s3;
    t2a_s4 <= t2a_s3;
    t2b_s4 <= t2b_s3;
    k2a_s4 <= 16'((21165 << 3) - 1 - t2a_s3);
    k2b_s4 <= 16'((21165 << 3) - 1 - t2b_s3);
    p2a_low_s4 <= t2a_s3 * p1a_s3[4:0];
    p2a_high_s4 <= t2a_s3 * p1a_s3[9:5];
    p2b_low_s4 <= t2b_s3 * p1b_s3[4:0];
    p2b_high_s4 <= t2b_s3 * p1b_s3[9:5];
  end

  // second coefficient, held negated so that every term stays positive;
  // it lies in 18560 to 21164, so bits 14:13 are not stored
  logic [26:0] n2a_sum;
  logic [26:0] n2b_sum;
  logic [1:0]  quad_s5;
  logic [13:0] x_s5;
  logic [13:0] t2a_s5;
  logic [14:0] t2b_s5;
  logic [15:0] k3a_s5;
  logic [15:0] k3b_s5;
  logic [12:0] n2a_s5;
  logic [12:0] n2b_s5;

  assign n2a_sum = {k2a_s4, 11'h7ff} - 27'(p2a_low_s4) - (27'(p2a_high_s4) << 5);
  assign n2b_sum = {k2b_s4, 11'h7ff} - 27'(p2b_low_s4) - (27'(p2b_high_s4) << 5);

  always_ff @(posedge stage_clk[5]) begin
    quad_s5 <= quad_s4;
    x_s5 <= x_s4;
    t2a_s5 <= t2a_s4;
    t2b_s5 <= t2b_s4;
    k3a_s5 <= 16'(51470 - t2a_s4);
    k3b_s5 <= 16'(51470 - t2b_s4);
    n2a_s5 <= n2a_sum[26:14];
    n2b_s5 <= n2b_sum[26:14];
  end

  // third coefficient products, (16384 + n2) * t2 with the 16384 * t2 term
  // taken into the constant
  logic [1:0]  quad_s6;
  logic [13:0] x_s6;
  logic [15:0] k3a_s6;
  logic [15:0] k3b_s6;
  logic [18:0] p3a_low_s6;
  logic [18:0] p3a_mid_s6;
  logic [16:0] p3a_high_s6;
  logic [19:0] p3b_low_s6;
  logic [19:0] p3b_mid_s6;
  logic [17:0] p3b_high_s6;

  always_ff @(posedge stage_clk[6]) begin
    quad_s6 <= quad_s5;
    x_s6 <= x_s5;
    k3a_s6 <= k3a_s5;
    k3b_s6 <= k3b_s5;
    p3a_low_s6 <= t2a_s5 * n2a_s5[4:0];
    p3a_mid_s6 <= t2a_s5 * n2a_s5[9:5];
    p3a_high_s6 <= t2a_s5 * n2a_s5[12:10];
    p3b_low_s6 <= t2b_s5 * n2b_s5[4:0];
    p3b_mid_s6 <= t2b_s5 * n2b_s5[9:5];
    p3b_high_s6 <= t2b_s5 * n2b_s5[12:10];
  end

  // third coefficient
  logic [29:0] p3a_sum;
  logic [29:0] p3b_sum;
  logic [1:0]  quad_s7;
  logic [13:0] ta_s7;
  logic [14:0] tb_s7;
  logic [15:0] p3a_s7;
  logic [15:0] p3b_s7;

  assign p3a_sum = {k3a_s6, 14'd0} - 30'(p3a_low_s6) - (30'(p3a_mid_s6) << 5) - (30'(p3a_high_s6) << 10);
  assign p3b_sum = {k3b_s6, 14'd0} - 30'(p3b_low_s6) - (30'(p3b_mid_s6) << 5) - (30'(p3b_high_s6) << 10);

  always_ff @(posedge stage_clk[7]) begin
    quad_s7 <= quad_s6;
    ta_s7 <= x_s6;
    tb_s7 <= 15'(16384 - x_s6);
    p3a_s7 <= p3a_sum[29:14];
    p3b_s7 <= p3b_sum[29:14];
  end

  // final products
  logic [1:0]  quad_s8;
  logic [20:0] ra_low_s8;
  logic [20:0] ra_mid_s8;
  logic [19:0] ra_high_s8;
  logic [20:0] rb_low_s8;
  logic [20:0] rb_mid_s8;
  logic [20:0] rb_high_s8;

  always_ff @(posedge stage_clk[8]) begin
    quad_s8 <= quad_s7;
    ra_low_s8 <= p3a_s7 * ta_s7[4:0];
    ra_mid_s8 <= p3a_s7 * ta_s7[9:5];
    ra_high_s8 <= p3a_s7 * ta_s7[13:10];
    rb_low_s8 <= p3b_s7 * tb_s7[4:0];
    rb_mid_s8 <= p3b_s7 * tb_s7[9:5];
    rb_high_s8 <= p3b_s7 * tb_s7[14:10];
  end

  // round and clamp
  logic [30:0] ra_sum;
  logic [30:0] rb_sum;
  logic [1:0]  quad_s9;
  logic [15:0] sa_s9;
  logic [15:0] ca_s9;

  assign ra_sum = 31'(ra_low_s8) + (31'(ra_mid_s8) << 5) + (31'(ra_high_s8) << 10) + 31'd8192;
  assign rb_sum = 31'(rb_low_s8) + (31'(rb_mid_s8) << 5) + (31'(rb_high_s8) << 10) + 31'd8192;

  always_ff @(posedge stage_clk[9]) begin
    quad_s9 <= quad_s8;
    sa_s9 <= (ra_sum[30:29] != 2'd0) ? 16'd32767 : {1'b0, ra_sum[28:14]};
    ca_s9 <= (rb_sum[30:29] != 2'd0) ? 16'd32767 : {1'b0, rb_sum[28:14]};
  end

  // quadrant
  always_ff @(posedge stage_clk[10]) begin
    case (quad_s9)
      2'd0: begin
        sin_out <= sa_s9;
        cos_out <= ca_s9;
      end
      2'd1: begin
        sin_out <= ca_s9;
        cos_out <= -sa_s9;
      end
      2'd2: begin
        sin_out <= -sa_s9;
        cos_out <= -ca_s9;
      end
      default: begin
        sin_out <= -ca_s9;
        cos_out <= sa_s9;
      end
    endcase
  end

endmodule
