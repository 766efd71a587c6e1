module fir_mac
  import txdfe_pkg::*;
(
  input  logic                    clk,
  input  logic [FIR_PAIRS*32-1:0] near_sample,
  input  logic [FIR_PAIRS*32-1:0] far_sample,
  input  logic [FIR_PAIRS*16-1:0] coef,
  input  logic                    first,
  input  logic                    capture,
  output logic [15:0]             z_i,
  output logic [15:0]             z_q
);

  localparam int P = FIR_PAIRS;

  // selected operands
  logic [FIR_PAIRS*32-1:0] near_operand;
  logic [FIR_PAIRS*32-1:0] far_operand;
  logic [FIR_PAIRS*16-1:0] coef_operand;

  always_ff @(posedge clk) begin
    near_operand <= near_sample;
    far_operand <= far_sample;
    coef_operand <= coef;
  end

  // pre-add
  logic signed [16:0] pre_i  [P];
  logic signed [16:0] pre_q  [P];
  logic        [15:0] weight [P];

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      pre_i[p] <= $signed(near_operand[32 * p + 16 +: 16]) + $signed(far_operand[32 * p + 16 +: 16]);
      pre_q[p] <= $signed(near_operand[32 * p +: 16]) + $signed(far_operand[32 * p +: 16]);
      weight[p] <= coef_operand[16 * p +: 16];
    end
  end

  // products split at the coefficient's middle byte to halve the multiplier depth
  logic signed [24:0] high_i [P];
  logic signed [24:0] high_q [P];
  logic signed [24:0] low_i  [P];
  logic signed [24:0] low_q  [P];

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      high_i[p] <= pre_i[p] * $signed(weight[p][15:8]);
      high_q[p] <= pre_q[p] * $signed(weight[p][15:8]);
      low_i[p] <= pre_i[p] * $signed({1'b0, weight[p][7:0]});
      low_q[p] <= pre_q[p] * $signed({1'b0, weight[p][7:0]});
    end
  end

  // sums over the pairs
  logic signed [27:0] high_total_i;
  logic signed [27:0] high_total_q;
  logic signed [27:0] low_total_i;
  logic signed [27:0] low_total_q;
  logic signed [27:0] high_sum_i;
  logic signed [27:0] high_sum_q;
  logic signed [27:0] low_sum_i;
  logic signed [27:0] low_sum_q;

  always_comb begin
    high_total_i = '0;
    high_total_q = '0;
    low_total_i = '0;
    low_total_q = '0;
    for (int p = 0; p < P; p++) begin
      high_total_i = high_total_i + 28'(high_i[p]);
      high_total_q = high_total_q + 28'(high_q[p]);
      low_total_i = low_total_i + 28'(low_i[p]);
      low_total_q = low_total_q + 28'(low_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    high_sum_i <= high_total_i;
    high_sum_q <= high_total_q;
    low_sum_i <= low_total_i;
    low_sum_q <= low_total_q;
  end

  // accumulators, started from the rounding constant of round_15
  logic [3:0]         first_delay;
  logic signed [41:0] acc_i;
  logic signed [41:0] acc_q;

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[2:0], first};
    acc_i <= (first_delay[3] ? 42'sd16384 : acc_i) + (42'(high_sum_i) <<< 8) + 42'(low_sum_i);
    acc_q <= (first_delay[3] ? 42'sd16384 : acc_q) + (42'(high_sum_q) <<< 8) + 42'(low_sum_q);
  end

  // result
  function automatic logic [15:0] saturate(input logic signed [41:0] value);
    if (value[41:30] == {12{value[30]}})
      return value[30:15];
    return value[41] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (capture) begin
      z_i <= saturate(acc_i);
      z_q <= saturate(acc_q);
    end
  end

endmodule
