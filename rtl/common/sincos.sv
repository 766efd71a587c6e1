module sincos (
  input  logic        clk,
  input  logic [15:0] theta,
  output logic [15:0] sin_out,
  output logic [15:0] cos_out
);

  // both polynomials run side by side, a on x and b on 16384 - x; each
  // coefficient product is formed in two halves in one stage and summed in the
  // next, because a whole 16 x 15 product does not fit the period at the slow
  // corner

  logic [15:0] theta_q;

  always_ff @(posedge clk) begin
    theta_q <= theta;
  end

  // square
  logic [27:0] square;
  logic [1:0]  quad_s1;
  logic [13:0] x_s1;
  logic [13:0] t2a_s1;

  assign square = theta_q[13:0] * theta_q[13:0];

  always_ff @(posedge clk) begin
    quad_s1 <= theta_q[15:14];
    x_s1 <= theta_q[13:0];
    t2a_s1 <= square[27:14];
  end

  // first coefficient, always 2461 to 2604, so bits 11:10 are not stored;
  // (16384 - x)^2 >> 14 equals 16384 - 2x + (x^2 >> 14)
  logic [25:0] p1a_sum;
  logic [25:0] p1b_sum;
  logic [1:0]  quad_s2;
  logic [13:0] x_s2;
  logic [13:0] t2a_s2;
  logic [14:0] t2b_s2;
  logic [9:0]  p1a_s2;
  logic [9:0]  p1b_s2;

  assign p1a_sum = 26'(2604 << 14) - 26'(143 * t2a_s1);
  assign p1b_sum = 26'(2461 << 14) + 26'(286 * x_s1) - 26'(143 * t2a_s1);

  always_ff @(posedge clk) begin
    quad_s2 <= quad_s1;
    x_s2 <= x_s1;
    t2a_s2 <= t2a_s1;
    t2b_s2 <= 15'(16384 - 2 * x_s1 + t2a_s1);
    p1a_s2 <= p1a_sum[23:14];
    p1b_s2 <= p1b_sum[23:14];
  end

  // second coefficient, two halves
  logic [1:0]  quad_s3;
  logic [13:0] x_s3;
  logic [13:0] t2a_s3;
  logic [14:0] t2b_s3;
  logic [19:0] p2a_low_s3;
  logic [17:0] p2a_high_s3;
  logic [19:0] p2b_low_s3;
  logic [18:0] p2b_high_s3;

  always_ff @(posedge clk) begin
    quad_s3 <= quad_s2;
    x_s3 <= x_s2;
    t2a_s3 <= t2a_s2;
    t2b_s3 <= t2b_s2;
    p2a_low_s3 <= {2'b10, p1a_s2} * t2a_s2[7:0];
    p2a_high_s3 <= {2'b10, p1a_s2} * t2a_s2[13:8];
    p2b_low_s3 <= {2'b10, p1b_s2} * t2b_s2[7:0];
    p2b_high_s3 <= {2'b10, p1b_s2} * t2b_s2[14:8];
  end

  // second coefficient sum, held negated so that every term stays positive;
  // it lies in 18560 to 21164, so bits 14:13 are not stored
  logic [28:0] n2a_sum;
  logic [28:0] n2b_sum;
  logic [1:0]  quad_s4;
  logic [13:0] x_s4;
  logic [13:0] t2a_s4;
  logic [14:0] t2b_s4;
  logic [12:0] n2a_s4;
  logic [12:0] n2b_s4;

  assign n2a_sum = 29'((21165 << 14) - 1) - 29'(p2a_low_s3) - 29'({p2a_high_s3, 8'd0});
  assign n2b_sum = 29'((21165 << 14) - 1) - 29'(p2b_low_s3) - 29'({p2b_high_s3, 8'd0});

  always_ff @(posedge clk) begin
    quad_s4 <= quad_s3;
    x_s4 <= x_s3;
    t2a_s4 <= t2a_s3;
    t2b_s4 <= t2b_s3;
    n2a_s4 <= n2a_sum[26:14];
    n2b_s4 <= n2b_sum[26:14];
  end

  // third coefficient, two halves
  logic [1:0]  quad_s5;
  logic [13:0] x_s5;
  logic [22:0] p3a_low_s5;
  logic [20:0] p3a_high_s5;
  logic [22:0] p3b_low_s5;
  logic [21:0] p3b_high_s5;

  always_ff @(posedge clk) begin
    quad_s5 <= quad_s4;
    x_s5 <= x_s4;
    p3a_low_s5 <= {2'b10, n2a_s4} * t2a_s4[7:0];
    p3a_high_s5 <= {2'b10, n2a_s4} * t2a_s4[13:8];
    p3b_low_s5 <= {2'b10, n2b_s4} * t2b_s4[7:0];
    p3b_high_s5 <= {2'b10, n2b_s4} * t2b_s4[14:8];
  end

  // third coefficient sum
  logic [29:0] p3a_sum;
  logic [29:0] p3b_sum;
  logic [1:0]  quad_s6;
  logic [13:0] ta_s6;
  logic [14:0] tb_s6;
  logic [15:0] p3a_s6;
  logic [15:0] p3b_s6;

  assign p3a_sum = 30'(51470 << 14) - 30'(p3a_low_s5) - 30'({p3a_high_s5, 8'd0});
  assign p3b_sum = 30'(51470 << 14) - 30'(p3b_low_s5) - 30'({p3b_high_s5, 8'd0});

  always_ff @(posedge clk) begin
    quad_s6 <= quad_s5;
    ta_s6 <= x_s5;
    tb_s6 <= 15'(16384 - x_s5);
    p3a_s6 <= p3a_sum[29:14];
    p3b_s6 <= p3b_sum[29:14];
  end

  // final product, two halves
  logic [1:0]  quad_s7;
  logic [23:0] ra_low_s7;
  logic [21:0] ra_high_s7;
  logic [23:0] rb_low_s7;
  logic [22:0] rb_high_s7;

  always_ff @(posedge clk) begin
    quad_s7 <= quad_s6;
    ra_low_s7 <= p3a_s6 * ta_s6[7:0];
    ra_high_s7 <= p3a_s6 * ta_s6[13:8];
    rb_low_s7 <= p3b_s6 * tb_s6[7:0];
    rb_high_s7 <= p3b_s6 * tb_s6[14:8];
  end

  // round, clamp and quadrant
  logic [30:0] ra_sum;
  logic [30:0] rb_sum;
  logic [15:0] sa;
  logic [15:0] ca;

  assign ra_sum = 31'(ra_low_s7) + 31'({ra_high_s7, 8'd0}) + 31'd8192;
  assign rb_sum = 31'(rb_low_s7) + 31'({rb_high_s7, 8'd0}) + 31'd8192;
  assign sa = (ra_sum[30:29] != 2'd0) ? 16'd32767 : {1'b0, ra_sum[28:14]};
  assign ca = (rb_sum[30:29] != 2'd0) ? 16'd32767 : {1'b0, rb_sum[28:14]};

  always_ff @(posedge clk) begin
    case (quad_s7)
      2'd0: begin
        sin_out <= sa;
        cos_out <= ca;
      end
      2'd1: begin
        sin_out <= ca;
        cos_out <= -sa;
      end
      2'd2: begin
        sin_out <= -sa;
        cos_out <= -ca;
      end
      default: begin
        sin_out <= -ca;
        cos_out <= sa;
      end
    endcase
  end

endmodule
