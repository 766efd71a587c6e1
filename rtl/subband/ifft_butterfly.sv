module ifft_butterfly (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,
  input  logic [1:0]  phase,
  input  logic        last_stage,
  input  logic        scale_bit,
  input  logic [63:0] rd_word,
  input  logic [31:0] tw_rdata,
  input  logic        tw_upper,
  output logic [63:0] word_x,
  output logic [63:0] word_y
);

  logic [63:0]        x_word;
  logic [31:0]        a;
  logic [31:0]        b;
  logic signed [16:0] u_i;
  logic signed [16:0] u_q;
  logic signed [16:0] v_i;
  logic signed [16:0] v_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic               upper;
  logic               swap;
  logic               subtract0;
  logic               negate0;
  logic signed [15:0] w1;
  logic signed [15:0] w2;
  logic [63:0]        y_word;
  logic signed [24:0] p1_high;
  logic signed [24:0] p1_low;
  logic signed [24:0] p2_high;
  logic signed [24:0] p2_low;
  logic               subtract;
  logic               negate1;
  logic signed [31:0] m1;
  logic signed [31:0] m2;
  logic signed [32:0] sum;
  logic               negate2;
  logic signed [32:0] sum_sign;
  logic signed [33:0] rounded;
  logic signed [18:0] shifted;
  logic signed [18:0] rescaled;
  logic signed [15:0] product;
  logic [15:0]        b_i;
  logic [15:0]        b_q;
  logic [31:0]        a_new;
  logic [31:0]        a_delay [3];
  logic [31:0]        word_x_low;
  logic [31:0]        word_x_high;
  logic [31:0]        word_y_low;
  logic [31:0]        word_y_high;
  logic               phase0_clk;
  logic               phase2_clk;
  logic               phase3_clk;
  logic               odd_clk;
  logic               even_clk;
  logic               multiply_clk;
  logic               x_high_clk;
  logic               y_low_clk;

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] scale_sum(input logic signed [16:0] value, input logic scaled);
    logic signed [17:0] half;
    half = ($signed({value[16], value}) + 18'sd1) >>> 1;
    if (scaled) begin
      return half[15:0];
    end else begin
      return sat16({{2{value[16]}}, value});
    end
  endfunction

  // every register here loads only while the transform is busy; the last
  // write back comes in the cycle after busy falls and reads a word loaded before
  clock_gate u_phase0_gate (
    .clk(clk),
    .enable(rst || (active && (phase == 2'd0))),
    .test_enable(scan_en),
    .gated_clk(phase0_clk)
  );

  clock_gate u_phase2_gate (
    .clk(clk),
    .enable(rst || (active && (phase == 2'd2))),
    .test_enable(scan_en),
    .gated_clk(phase2_clk)
  );

  clock_gate u_phase3_gate (
    .clk(clk),
    .enable(rst || (active && (phase == 2'd3))),
    .test_enable(scan_en),
    .gated_clk(phase3_clk)
  );

  clock_gate u_odd_gate (
    .clk(clk),
    .enable(rst || (active && phase[0])),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  clock_gate u_even_gate (
    .clk(clk),
    .enable(rst || (active && !phase[0])),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  clock_gate u_multiply_gate (
    .clk(clk),
    .enable(rst || active),
    .test_enable(scan_en),
    .gated_clk(multiply_clk)
  );

  // operand words, both held for the two butterflies of the pair
  always_ff @(posedge phase3_clk) begin
    x_word <= rd_word;
  end

  always_ff @(posedge phase0_clk) begin
    y_word <= rd_word;
  end

  // butterfly 0 at phase 1, butterfly 1 at phase 3; the last stage pairs the two halves of a word
  always_comb begin
    if (!phase[1]) begin
      a = x_word[31:0];
      b = last_stage ? x_word[63:32] : y_word[31:0];
    end else begin
      a = last_stage ? y_word[31:0] : x_word[63:32];
      b = y_word[63:32];
    end
  end

  always_ff @(posedge odd_clk) begin
    u_i <= {a[31], a[31:16]} + {b[31], b[31:16]};
    u_q <= {a[15], a[15:0]} + {b[15], b[15:0]};
    v_i <= {a[31], a[31:16]} - {b[31], b[31:16]};
    v_q <= {a[15], a[15:0]} - {b[15], b[15:0]};
  end

  always_ff @(posedge even_clk) begin
    cosine <= tw_rdata[15:0];
    sine <= tw_rdata[31:16];
    upper <= tw_upper;
  end

  // two multipliers give pr in the even cycle and pq in the odd cycle;
  // the upper half of the circle swaps the table columns and negates pr
  assign swap = upper ^ !phase[0];

  always_ff @(posedge multiply_clk) begin
    w1 <= swap ? sine : cosine;
    w2 <= swap ? cosine : sine;
    subtract0 <= !swap;
    negate0 <= upper && phase[0];
  end

  always_ff @(posedge multiply_clk) begin
    p1_high <= v_i * $signed(w1[15:8]);
    p1_low <= v_i * $signed({1'b0, w1[7:0]});
    p2_high <= v_q * $signed(w2[15:8]);
    p2_low <= v_q * $signed({1'b0, w2[7:0]});
    subtract <= subtract0;
    negate1 <= negate0;
  end

  assign m1 = (32'(p1_high) <<< 8) + 32'(p1_low);
  assign m2 = (32'(p2_high) <<< 8) + 32'(p2_low);

  always_ff @(posedge multiply_clk) begin
    if (subtract) begin
      sum <= 33'(m1) - 33'(m2);
    end else begin
      sum <= 33'(m1) + 33'(m2);
    end
    negate2 <= negate1;
  end

  // round: negation folds into the adder as invert plus carry
  assign sum_sign = negate2 ? ~sum : sum;
  assign rounded = 34'(sum_sign) + 34'(negate2) + (scale_bit ? 34'sd32768 : 34'sd16384);
  assign shifted = scale_bit ? ($signed(rounded[33:15]) >>> 1) : $signed(rounded[33:15]);

  always_ff @(posedge multiply_clk) begin
    rescaled <= shifted;
    product <= sat16(rescaled);
  end

  always_ff @(posedge even_clk) begin
    b_i <= product;
  end

  always_ff @(posedge odd_clk) begin
    b_q <= product;
  end

  // a' waits for b' of the same butterfly
  assign a_new = {scale_sum(u_i, scale_bit), scale_sum(u_q, scale_bit)};

  always_ff @(posedge odd_clk) begin
    a_delay[0] <= a_new;
    a_delay[1] <= a_delay[0];
    a_delay[2] <= a_delay[1];
  end

  // result words: lower halves hold even locations; the last stage swaps
  // which half of each word is loaded at phase 0 and which at phase 2
  always_ff @(posedge phase0_clk) begin
    word_x_low <= a_delay[2];
  end

  always_ff @(posedge phase2_clk) begin
    word_y_high <= {b_i, b_q};
  end

  clock_gate u_x_high_gate (
    .clk(clk),
    .enable(rst || (active && !phase[0] && (phase[1] != last_stage))),
    .test_enable(scan_en),
    .gated_clk(x_high_clk)
  );

  always_ff @(posedge x_high_clk) begin
    word_x_high <= last_stage ? {b_i, b_q} : a_delay[2];
  end

  clock_gate u_y_low_gate (
    .clk(clk),
    .enable(rst || (active && !phase[0] && (phase[1] == last_stage))),
    .test_enable(scan_en),
    .gated_clk(y_low_clk)
  );

  always_ff @(posedge y_low_clk) begin
    word_y_low <= last_stage ? a_delay[2] : {b_i, b_q};
  end

  assign word_x = {word_x_high, word_x_low};
  assign word_y = {word_y_high, word_y_low};

endmodule
