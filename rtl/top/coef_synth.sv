module coef_synth
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // register bank
  input  logic [21:0] filter [6],
  input  logic [5:0]  synth_req,
  output logic [5:0]  synth_take,
  output logic [5:0]  synth_done,
  output logic        busy,

  // partition status
  input  logic [5:0]  sts_pending,
  input  logic [5:0]  sts_bank,

  // write bus request
  output logic        wr_valid,
  output logic [5:0]  wr_mask,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_ready
);

  localparam int COEF_PERIOD = 20;
  localparam int TWIDDLE_PERIOD = 8;

  // partition write addresses
  localparam logic [7:0] ADDR_BANK_CTRL = 8'h03;
  localparam logic [7:0] ADDR_LEN0 = 8'h04;
  localparam logic [7:0] ADDR_COEF_PTR = 8'h06;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h80;
  localparam logic [7:0] ADDR_TWIDDLE = 8'h81;

  // floor(2^18 / len) for len 1 to 32, the window phase step per tap before the >> 8
  function automatic logic [32*19-1:0] window_steps();
    logic [32*19-1:0] table_bits;
    for (int len = 1; len <= 32; len++)
      table_bits[(len - 1) * 19 +: 19] = 19'((1 << 18) / len);
    return table_bits;
  endfunction

  localparam logic [32*19-1:0] WINDOW_STEPS = window_steps();

  typedef enum logic [3:0] {
    SETTLE,
    TWIDDLE,
    IDLE,
    WITHDRAW,
    HOLD,
    LENGTH,
    POINTER,
    COEFS,
    DRAIN,
    SWAP,
    FINISH
  } state_t;

  state_t      state;
  logic        twiddles_done;
  logic [5:0]  wait_count;
  logic [4:0]  tick;
  logic [8:0]  twiddle_index;
  logic [5:0]  sel_mask;
  logic [15:0] bw_q;
  logic [5:0]  len_q;
  logic [18:0] step_q;
  logic [9:0]  remaining;
  logic [17:0] acc_sine;
  logic [23:0] acc_window;
  logic        pipe_busy;
  logic        issue;
  logic [15:0] theta;

  // lowest requesting partition
  logic       any_req;
  logic [5:0] lowest;

  assign any_req = |synth_req;
  assign lowest = synth_req & -synth_req;

  // filter register of the chosen partition; LEN 0 is taken as 1 and LEN over 32 as 32
  logic [21:0] chosen;
  logic [15:0] bw_next;
  logic [5:0]  len_raw;
  logic [5:0]  len_next;
  logic [4:0]  step_index;

  always_comb begin
    chosen = '0;
    for (int k = 0; k < NUM_SUBBANDS; k++)
      chosen |= lowest[k] ? filter[k] : '0;
  end

  assign bw_next = chosen[15:0];
  assign len_raw = chosen[21:16];
  assign len_next = len_raw == 6'd0 ? 6'd1 : len_raw > 6'd32 ? 6'd32 : len_raw;
  assign step_index = 5'(len_next - 6'd1);

  // write buffer, one request at a time
  logic        fsm_write;
  logic [7:0]  fsm_addr;
  logic [31:0] fsm_data;
  logic        twiddle_write;
  logic        pair_write;
  logic [15:0] sin_out;
  logic [15:0] cos_out;
  logic [15:0] coef_q;
  logic [15:0] coef_low;

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else if (fsm_write || twiddle_write || pair_write)
      wr_valid <= 1'b1;
    else if (wr_ready)
      wr_valid <= 1'b0;
  end

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(rst || fsm_write || twiddle_write || pair_write),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (twiddle_write) begin
      wr_mask <= '1;
      wr_addr <= ADDR_TWIDDLE;
      wr_data <= {sin_out, cos_out};
    end else if (pair_write) begin
      wr_mask <= sel_mask;
      wr_addr <= ADDR_COEF_DATA;
      wr_data <= {coef_q, coef_low};
    end else begin
      wr_mask <= sel_mask;
      wr_addr <= fsm_addr;
      wr_data <= fsm_data;
    end
  end

  always_comb begin
    fsm_write = 1'b0;
    fsm_addr = ADDR_BANK_CTRL;
    fsm_data = '0;
    case (state)
      WITHDRAW: begin
        fsm_write = !wr_valid;
        fsm_data = 32'd2;
      end
      LENGTH: begin
        fsm_write = !wr_valid;
        fsm_addr = ADDR_LEN0 | {7'd0, ~|(sts_bank & sel_mask)};
        fsm_data = {26'd0, len_q};
      end
      POINTER: begin
        fsm_write = !wr_valid;
        fsm_addr = ADDR_COEF_PTR;
      end
      SWAP: begin
        fsm_write = !wr_valid;
        fsm_data = 32'd1;
      end
      default: ;
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SETTLE;
      twiddles_done <= 1'b0;
      wait_count <= 6'(SETTLE_CYCLES - 1);
      tick <= '0;
    end else begin
      case (state)
        SETTLE: begin
          if (wait_count != 6'd0)
            wait_count <= wait_count - 6'd1;
          else if (twiddles_done)
            state <= IDLE;
          else
            state <= TWIDDLE;
        end
        TWIDDLE: begin
          tick <= tick == 5'(TWIDDLE_PERIOD - 1) ? 5'd0 : tick + 5'd1;
          if (twiddle_index[8] && !pipe_busy && !wr_valid) begin
            twiddles_done <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (any_req)
            state <= |(sts_pending & lowest) ? WITHDRAW : LENGTH;
        end
        WITHDRAW: begin
          wait_count <= 6'(SETTLE_CYCLES - 1);
          if (!wr_valid)
            state <= HOLD;
        end
        HOLD: begin
          // the count starts once the withdraw request has left
          if (!wr_valid) begin
            if (wait_count != 6'd0)
              wait_count <= wait_count - 6'd1;
            else
              state <= LENGTH;
          end
        end
        LENGTH: begin
          if (!wr_valid)
            state <= POINTER;
        end
        POINTER: begin
          tick <= '0;
          if (!wr_valid)
            state <= COEFS;
        end
        COEFS: begin
          tick <= tick == 5'(COEF_PERIOD - 1) ? 5'd0 : tick + 5'd1;
          if (tick == 5'd1 && remaining == 10'd1)
            state <= DRAIN;
        end
        DRAIN: begin
          if (!pipe_busy && !wr_valid)
            state <= SWAP;
        end
        SWAP: begin
          if (!wr_valid)
            state <= FINISH;
        end
        default: begin
          wait_count <= 6'(SETTLE_CYCLES - 1);
          if (!wr_valid)
            state <= SETTLE;
        end
      endcase
    end
  end

  // twiddle phase, advanced once for each twiddle issue
  logic twiddle_clk;

  clock_gate u_twiddle_gate (
    .clk(clk),
    .enable(rst || (state == TWIDDLE && issue)),
    .test_enable(scan_en),
    .gated_clk(twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    if (rst)
      twiddle_index <= '0;
    else
      twiddle_index <= twiddle_index + 9'd1;
  end

  assign synth_take = state == IDLE ? lowest : '0;
  assign synth_done = state == FINISH && !wr_valid ? sel_mask : '0;
  assign busy = !twiddles_done || !(state == IDLE || state == SETTLE);

  // the arithmetic is clocked only while a job, a twiddle table or its pipeline is active
  logic datapath_on;
  logic datapath_clk;

  assign datapath_on = rst || pipe_busy || (state == IDLE ? any_req : state != SETTLE);

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_on),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // the sine and cosine pipeline takes a gate of its own on the same enable, so
  // that neither tree behind the two gates grows as deep as one over all 1,400
  // registers of the datapath
  logic sincos_clk;

  clock_gate u_sincos_gate (
    .clk(clk),
    .enable(datapath_on),
    .test_enable(scan_en),
    .gated_clk(sincos_clk)
  );

  // job parameters, read once at the start
  always_ff @(posedge datapath_clk) begin
    if (state == IDLE && any_req) begin
      sel_mask <= lowest;
      bw_q <= bw_next;
      len_q <= len_next;
      step_q <= WINDOW_STEPS[step_index * 19 +: 19];
    end
  end

  // phase accumulators: BW * (2j+1) and step * (2j+1), advanced after each window issue
  always_ff @(posedge datapath_clk) begin
    if (state == POINTER) begin
      remaining <= {len_q, 4'd0};
      acc_sine <= {2'd0, bw_q};
      acc_window <= {5'd0, step_q};
    end else if (state == COEFS && tick == 5'd1) begin
      remaining <= remaining - 10'd1;
      acc_sine <= acc_sine + {1'b0, bw_q, 1'b0};
      acc_window <= acc_window + {4'd0, step_q, 1'b0};
    end
  end

  // sine and cosine; a twiddle or a sine issue takes tick 0, the window issue tick 1
  always_comb begin
    issue = 1'b0;
    theta = {2'd0, twiddle_index[7:0], 6'd0};
    if (state == TWIDDLE) begin
      issue = tick == 5'd0 && !twiddle_index[8];
    end else if (state == COEFS) begin
      issue = tick == 5'd0;
      theta = tick == 5'd1 ? acc_window[23:8] : acc_sine[17:2];
    end
  end

  sincos u_sincos (
    .clk(sincos_clk),
    .theta(theta),
    .sin_out(sin_out),
    .cos_out(cos_out)
  );

  // issue tokens; the window result follows its sine by one cycle
  logic [SINCOS_LAT:0] token;
  logic                sine_ready;
  logic                window_ready;

  always_ff @(posedge datapath_clk) begin
    if (rst)
      token <= '0;
    else
      token <= {token[SINCOS_LAT-1:0], issue};
  end

  assign sine_ready = token[SINCOS_LAT - 1];
  assign window_ready = token[SINCOS_LAT] & twiddles_done;
  assign twiddle_write = sine_ready & !twiddles_done;

  // window and product, one 2-input add a stage
  logic signed [15:0] sine_q;
  logic [14:0]        window_q;
  logic [15:0]        window_wide;
  logic signed [20:0] slice [4];
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [15:0] pr;
  logic signed [31:0] part_high;
  logic signed [31:0] part_mid;
  logic signed [31:0] part_low;
  logic signed [31:0] part_sum;
  logic signed [31:0] part_low_q;
  logic signed [31:0] num;
  logic [15:0]        dividend;
  logic               negative;
  logic signed [30:0] product;
  logic [7:0]         valid;

  assign window_wide = {1'b0, window_q};
  assign product = 31'(product_low) + (31'(product_high) <<< 8);

  always_ff @(posedge datapath_clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[6:0], window_ready};
  end

  always_ff @(posedge datapath_clk) begin
    if (sine_ready)
      sine_q <= sin_out;

    // (32768 + cos) >> 1
    if (window_ready)
      window_q <= {~cos_out[15], cos_out[14:1]};

    for (int k = 0; k < 4; k++)
      slice[k] <= sine_q * $signed({1'b0, window_wide[4 * k +: 4]});

    product_low <= 24'(slice[0]) + (24'(slice[1]) <<< 4);
    product_high <= 24'(slice[2]) + (24'(slice[3]) <<< 4);

    pr <= 16'(product >>> 15);

    // 41722 = 2^15 + 2^13 + 2^9 + 2^8 - 2^3 + 2^1
    part_high <= (32'(pr) <<< 15) + (32'(pr) <<< 13);
    part_mid <= (32'(pr) <<< 9) + (32'(pr) <<< 8);
    part_low <= (32'(pr) <<< 1) - (32'(pr) <<< 3);

    part_sum <= part_high + part_mid;
    part_low_q <= part_low;

    num <= part_sum + part_low_q;

    negative <= num[31];
    dividend <= num[31] ? 16'((-num) >>> 15) : 16'(num >>> 15);
  end

  // serial divider: floor(dividend / (2j+1)), one quotient bit a cycle
  logic [9:0]  odd;
  logic [9:0]  remainder;
  logic [15:0] quotient;
  logic [4:0]  div_count;
  logic        div_busy;
  logic        div_end;
  logic        div_negative;
  logic [10:0] shifted;
  logic [11:0] difference;
  logic        coef_valid;
  logic        coef_odd;
  logic [16:0] rounded;

  assign shifted = {remainder, quotient[15]};
  assign difference = {1'b0, shifted} - {2'd0, odd};

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      div_busy <= 1'b0;
      div_end <= 1'b0;
    end else begin
      div_end <= div_busy && div_count == 5'd1;
      if (valid[7])
        div_busy <= 1'b1;
      else if (div_busy && div_count == 5'd1)
        div_busy <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (valid[7]) begin
      remainder <= '0;
      quotient <= dividend;
      div_count <= 5'd16;
      div_negative <= negative;
    end else if (div_busy) begin
      div_count <= div_count - 5'd1;
      if (!difference[11]) begin
        remainder <= difference[9:0];
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= shifted[9:0];
        quotient <= {quotient[14:0], 1'b0};
      end
    end
  end

  // (q + 32768) >> 16 taken as (quotient + 1) >> 1, then the sign
  assign rounded = 17'(quotient) + 17'd1;

  always_ff @(posedge datapath_clk) begin
    if (rst)
      coef_valid <= 1'b0;
    else
      coef_valid <= div_end;
  end

  always_ff @(posedge datapath_clk) begin
    if (div_end)
      coef_q <= div_negative ? -rounded[16:1] : rounded[16:1];
  end

  // divisor and pair assembly
  always_ff @(posedge datapath_clk) begin
    if (state == POINTER) begin
      odd <= 10'd1;
      coef_odd <= 1'b0;
    end else begin
      if (div_end)
        odd <= odd + 10'd2;
      if (coef_valid)
        coef_odd <= ~coef_odd;
    end
    if (coef_valid && !coef_odd)
      coef_low <= coef_q;
  end

  assign pair_write = coef_valid & coef_odd;

  assign pipe_busy = |token | |valid | div_busy | div_end | coef_valid;

endmodule
