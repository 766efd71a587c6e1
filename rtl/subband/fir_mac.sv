module fir_mac
  import txdfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    tap,
  input  logic [FIR_PAIRS*32-1:0] near_sample,
  input  logic [FIR_PAIRS*32-1:0] far_sample,
  input  logic [FIR_PAIRS*16-1:0] coef,
  input  logic                    first,
  input  logic                    capture,
  output logic [15:0]             z_i,
  output logic [15:0]             z_q
);

  localparam int P = FIR_PAIRS;

  // every stage loads only behind a tap cycle, so the accumulators never add a
  // held product again; the flag follows the tap cycle down the stages
  logic [4:0] tap_delay;

  always_ff @(posedge clk) begin
    if (rst)
      tap_delay <= '0;
    else
      tap_delay <= {tap_delay[3:0], tap};
  end

  // selected operands
  logic [FIR_PAIRS*32-1:0] near_operand;
  logic [FIR_PAIRS*32-1:0] far_operand;
  logic [FIR_PAIRS*16-1:0] coef_operand;
  logic                    operand_clk;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(rst || tap),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    near_operand <= near_sample;
    far_operand <= far_sample;
    coef_operand <= coef;
  end

  // pre-add, and the coefficient recoded into eight radix-4 digits of -2 to 2;
  // the digits are held once for I and once for Q to halve their fan-out
  logic signed [16:0] pre_i      [P];
  logic signed [16:0] pre_q      [P];
  logic        [7:0]  one_i      [P];
  logic        [7:0]  two_i      [P];
  logic        [7:0]  negate_i   [P];
  logic        [7:0]  one_q      [P];
  logic        [7:0]  two_q      [P];
  logic        [7:0]  negate_q   [P];
  logic        [16:0] booth_bits [P];
  logic               pre_add_clk;

  always_comb begin
    for (int p = 0; p < P; p++)
      booth_bits[p] = {coef_operand[16 * p +: 16], 1'b0};
  end

  clock_gate u_pre_add_gate (
    .clk(clk),
    .enable(rst || tap_delay[0]),
    .test_enable(scan_en),
    .gated_clk(pre_add_clk)
  );

  always_ff @(posedge pre_add_clk) begin
    for (int p = 0; p < P; p++) begin
      pre_i[p] <= $signed(near_operand[32 * p + 16 +: 16]) + $signed(far_operand[32 * p + 16 +: 16]);
      pre_q[p] <= $signed(near_operand[32 * p +: 16]) + $signed(far_operand[32 * p +: 16]);
      for (int k = 0; k < 8; k++) begin
        one_i[p][k] <= booth_bits[p][2 * k + 1] ^ booth_bits[p][2 * k];
        two_i[p][k] <= booth_bits[p][2 * k +: 3] == 3'b011 || booth_bits[p][2 * k +: 3] == 3'b100;
        negate_i[p][k] <= booth_bits[p][2 * k + 2];
        one_q[p][k] <= booth_bits[p][2 * k + 1] ^ booth_bits[p][2 * k];
        two_q[p][k] <= booth_bits[p][2 * k +: 3] == 3'b011 || booth_bits[p][2 * k +: 3] == 3'b100;
        negate_q[p][k] <= booth_bits[p][2 * k + 2];
      end
    end
  end

  // products in four slices of two digits each, so that a slice adds two rows
  logic signed [20:0] row_i   [P][8];
  logic signed [20:0] row_q   [P][8];
  logic signed [20:0] slice_i [P][4];
  logic signed [20:0] slice_q [P][4];

  always_comb begin
    for (int p = 0; p < P; p++) begin
      for (int k = 0; k < 8; k++) begin
        row_i[p][k] = (one_i[p][k] ? 21'(pre_i[p]) : two_i[p][k] ? 21'(pre_i[p]) <<< 1 : '0) ^ {21{negate_i[p][k]}};
        row_q[p][k] = (one_q[p][k] ? 21'(pre_q[p]) : two_q[p][k] ? 21'(pre_q[p]) <<< 1 : '0) ^ {21{negate_q[p][k]}};
      end
    end
  end

  // slices, with the ones that complete the negated rows
  logic slice_clk;

  clock_gate u_slice_gate (
    .clk(clk),
    .enable(rst || tap_delay[1]),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    for (int p = 0; p < P; p++) begin
      for (int s = 0; s < 4; s++) begin
        slice_i[p][s] <= row_i[p][2 * s] + {row_i[p][2 * s + 1][18:0], 1'b0, negate_i[p][2 * s]} + 21'({negate_i[p][2 * s + 1], 2'b00});
        slice_q[p][s] <= row_q[p][2 * s] + {row_q[p][2 * s + 1][18:0], 1'b0, negate_q[p][2 * s]} + 21'({negate_q[p][2 * s + 1], 2'b00});
      end
    end
  end

  // column sums, one for each slice over the pairs
  logic signed [23:0] column_total_i [4];
  logic signed [23:0] column_total_q [4];
  logic signed [23:0] column_i       [4];
  logic signed [23:0] column_q       [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      column_total_i[s] = '0;
      column_total_q[s] = '0;
      for (int p = 0; p < P; p++) begin
        column_total_i[s] = column_total_i[s] + 24'(slice_i[p][s]);
        column_total_q[s] = column_total_q[s] + 24'(slice_q[p][s]);
      end
    end
  end

  logic column_clk;

  clock_gate u_column_gate (
    .clk(clk),
    .enable(rst || tap_delay[2]),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int s = 0; s < 4; s++) begin
      column_i[s] <= column_total_i[s];
      column_q[s] <= column_total_q[s];
    end
  end

  // sum of the tap cycle
  logic signed [35:0] step_i;
  logic signed [35:0] step_q;
  logic               step_clk;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(rst || tap_delay[3]),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_i <= 36'(column_i[0]) + (36'(column_i[1]) <<< 4) + (36'(column_i[2]) <<< 8) + (36'(column_i[3]) <<< 12);
    step_q <= 36'(column_q[0]) + (36'(column_q[1]) <<< 4) + (36'(column_q[2]) <<< 8) + (36'(column_q[3]) <<< 12);
  end

  // accumulators, started from the rounding constant of round_15
  logic [4:0]         first_delay;
  logic signed [41:0] acc_i;
  logic signed [41:0] acc_q;
  logic               acc_clk;

  always_ff @(posedge clk)
    first_delay <= {first_delay[3:0], first};

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(rst || tap_delay[4]),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= (first_delay[4] ? 42'sd16384 : acc_i) + 42'(step_i);
    acc_q <= (first_delay[4] ? 42'sd16384 : acc_q) + 42'(step_q);
  end

  // result
  function automatic logic [15:0] saturate(input logic signed [41:0] value);
    if (value[41:30] == {12{value[30]}})
      return value[30:15];
    return value[41] ? 16'h8000 : 16'h7fff;
  endfunction

  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(rst || capture),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    z_i <= saturate(acc_i);
    z_q <= saturate(acc_q);
  end

endmodule
