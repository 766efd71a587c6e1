module sum6 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [5:0]  in_valid,
  input  logic [5:0]  in_mark,
  input  logic [5:0]  in_first,
  input  logic [16:0] in_i [6],
  input  logic [16:0] in_q [6],
  input  logic [1:0]  sum_shift,
  output logic        smp_valid,
  output logic        smp_mark,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  output logic        sum_clipped,
  output logic [5:0]  mark_q,
  output logic [5:0]  first_q
);

  // hub input register, one gate a partition. A partition counts only with its
  // valid, so its zero is put in after the register.
  logic [5:0]         valid_q;
  logic signed [16:0] i_in [6];
  logic signed [16:0] q_in [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      mark_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= in_valid;
      mark_q <= in_valid & in_mark;
      // not qualified by the valid, so that the check also sees a stray first
      first_q <= in_first;
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_input
    logic               input_clk;
    logic signed [16:0] i_q;
    logic signed [16:0] q_q;

    clock_gate u_input_gate (
      .clk(clk),
      .enable(rst || in_valid[p]),
      .test_enable(scan_en),
      .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      i_q <= in_i[p];
      q_q <= in_q[p];
    end

    assign i_in[p] = valid_q[p] ? i_q : '0;
    assign q_in[p] = valid_q[p] ? q_q : '0;
  end

  // pair sums
  logic               valid_1;
  logic               mark_1;
  logic signed [17:0] i_pair [3];
  logic signed [17:0] q_pair [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      mark_1 <= 1'b0;
    end else begin
      valid_1 <= |valid_q;
      mark_1 <= |mark_q;
    end
  end

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(rst || |valid_q),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int k = 0; k < 3; k++) begin
      i_pair[k] <= 18'(i_in[2 * k]) + 18'(i_in[2 * k + 1]);
      q_pair[k] <= 18'(q_in[2 * k]) + 18'(q_in[2 * k + 1]);
    end
  end

  // four and two, the rounding constant joins the two
  logic               valid_2;
  logic               mark_2;
  logic [1:0]         shift_2;
  logic signed [18:0] round_const;
  logic signed [18:0] i_four;
  logic signed [18:0] i_two;
  logic signed [18:0] q_four;
  logic signed [18:0] q_two;

  always_comb begin
    case (sum_shift)
      2'd1: round_const = 19'sd1;
      2'd2: round_const = 19'sd2;
      2'd3: round_const = 19'sd4;
      default: round_const = 19'sd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      mark_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      mark_2 <= mark_1;
    end
  end

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(rst || valid_1),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    shift_2 <= sum_shift;
    i_four <= 19'(i_pair[0]) + 19'(i_pair[1]);
    q_four <= 19'(q_pair[0]) + 19'(q_pair[1]);
    i_two <= 19'(i_pair[2]) + round_const;
    q_two <= 19'(q_pair[2]) + round_const;
  end

  // full sum, shift, saturate and output register
  logic signed [19:0] i_sum;
  logic signed [19:0] q_sum;
  logic signed [19:0] i_shifted;
  logic signed [19:0] q_shifted;

  assign i_sum = 20'(i_four) + 20'(i_two);
  assign q_sum = 20'(q_four) + 20'(q_two);
  assign i_shifted = i_sum >>> shift_2;
  assign q_shifted = q_sum >>> shift_2;

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7FFF;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic clip16(input logic signed [19:0] value);
    return value > 20'sd32767 || value < -20'sd32768;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || !valid_2) begin
      smp_valid <= 1'b0;
      smp_mark <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
      sum_clipped <= 1'b0;
    end else begin
      smp_valid <= 1'b1;
      smp_mark <= mark_2;
      smp_i <= sat16(i_shifted);
      smp_q <= sat16(q_shifted);
      sum_clipped <= clip16(i_shifted) || clip16(q_shifted);
    end
  end

endmodule
