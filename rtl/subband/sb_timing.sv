module sb_timing
  import txdfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       strobe,
  input  logic       subframe,
  input  logic       mode_enable,
  input  logic [1:0] mode_mu,
  input  logic [1:0] mode_size,
  input  logic       mode_supported,
  input  logic       hist_done,
  input  logic       x_valid,
  input  logic       x_first,
  input  logic       played,
  output logic       run,
  output logic       ticking,
  output logic [1:0] mu,
  output logic [1:0] nsize,
  output logic [1:0] rate,
  output logic       x_tick,
  output logic       slot_first,
  output logic [4:0] slot_num,
  output logic       slot_parity,
  output logic       y_tick,
  output logic [5:0] u,
  output logic       phase_restart,
  output logic       smp_tick,
  output logic       mark,
  output logic       first
);

  // cycle 0 is the cycle in which the strobe register holds the strobe, and
  // count equals the cycle number; every output is a register loaded in the
  // cycle before its event, hence the offsets of 1 below, and the mark is in
  // the smp_ register in cycle T_ALIGN, so mark is loaded for T_ALIGN - 1
  localparam int Y_FIRST = T_ALIGN - TICK_TO_OUTPUT;
  localparam int PHASE_LEAD = SINCOS_LAT + 1 - INTERP_LAT;
  localparam logic [19:0] Y_FIRST_COUNT = 20'(Y_FIRST - 1);
  localparam logic [19:0] RESTART_COUNT = 20'(Y_FIRST - PHASE_LEAD - 1);
  localparam logic [19:0] MARK_COUNT = 20'(T_ALIGN - 2);
  localparam logic [1:0] Y_PHASE = 2'((Y_FIRST - 1) % 3);
  localparam logic [5:0] INDEX_FIRST = 6'(-((Y_FIRST - 1 - (Y_FIRST - 1) % 3) / 3));
  localparam logic [1:0] SMP_PHASE = 2'((T_ALIGN - 2) % 3);
  localparam logic [19:0] LAST_COUNT = 20'(HALF_SUBFRAME_CYCLES - 1);

  // half-subframe count, restarted by every strobe
  logic [19:0] count;
  logic [1:0]  count_phase;
  logic [1:0]  phase_now;
  logic        parity;
  logic        started;
  logic        resync;

  assign phase_now = strobe ? 2'd0 : count_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      count_phase <= '0;
      parity <= 1'b0;
      started <= 1'b0;
      resync <= 1'b0;
    end else begin
      resync <= strobe && count != '0;
      if (strobe) begin
        count <= 20'd1;
        count_phase <= 2'd1;
        parity <= !subframe;
        started <= 1'b1;
      end else begin
        count <= (count == LAST_COUNT) ? '0 : count + 20'd1;
        count_phase <= (count_phase == 2'd2) ? 2'd0 : count_phase + 2'd1;
        if (count == LAST_COUNT) begin
          parity <= !parity;
        end
      end
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      mu <= '0;
      nsize <= '0;
      rate <= '0;
    end else if (!mode_enable) begin
      run <= 1'b0;
    end else if (!run && mode_supported && hist_done) begin
      run <= 1'b1;
      mu <= mode_mu;
      nsize <= mode_size;
      rate <= 2'd3 - (mode_mu + mode_size);
    end
  end

  assign ticking = run && started;

  // rate constants: x_start is the count at which the tick of x[0] is loaded,
  // and first_delay takes the x_first of a played slot to the count at which
  // first is loaded for that slot's first output sample
  logic [19:0] x_start;
  logic [20:0] x_offset;
  logic [19:0] first_delay;
  logic [1:0]  x_phase;
  logic [5:0]  x_mask;

  always_comb begin
    case (rate)
      2'd0: begin
        x_start = 20'(sample_offset(2'd0) - 1);
        x_phase = 2'((sample_offset(2'd0) - 1) % 3);
        first_delay = 20'(T_ALIGN - 2 - sample_offset(2'd0) - CP_LAT);
        x_mask = 6'd15;
      end
      2'd1: begin
        x_start = 20'(sample_offset(2'd1) - 1);
        x_phase = 2'((sample_offset(2'd1) - 1) % 3);
        first_delay = 20'(T_ALIGN - 2 - sample_offset(2'd1) - CP_LAT);
        x_mask = 6'd31;
      end
      default: begin
        x_start = 20'(sample_offset(2'd2) - 1);
        x_phase = 2'((sample_offset(2'd2) - 1) % 3);
        first_delay = 20'(T_ALIGN - 2 - sample_offset(2'd2) - CP_LAT);
        x_mask = 6'd63;
      end
    endcase
  end

  assign x_offset = 21'(HALF_SUBFRAME_CYCLES + 1) - {1'b0, x_start};

  // slot lengths in cycles
  logic [19:0] slot_cycles;
  logic [19:0] first_slot_cycles;

  assign slot_cycles = 20'(105216 >> mu);
  assign first_slot_cycles = slot_cycles + 20'd768;

  // position in the subband half subframe, which starts at the tick of x[0];
  // x_position is count - x_start for the cycle in which it is read
  logic [19:0] x_position;
  logic [20:0] x_sum;

  assign x_sum = {1'b0, count} + x_offset;

  always_ff @(posedge clk) begin
    if (x_sum >= 21'(HALF_SUBFRAME_CYCLES)) begin
      x_position <= 20'(x_sum - 21'(HALF_SUBFRAME_CYCLES));
    end else begin
      x_position <= x_sum[19:0];
    end
  end

  // sample ticks and slot starts; when ticking rises, or after a strobe that
  // moved the count, the slot is found by stepping over the slot ends, at
  // most 29 cycles without ticks, and the last slot ends where x_position wraps
  logic        synced;
  logic        tick_due;
  logic [1:0]  phase_next;
  logic [5:0]  low_next;
  logic        passed;
  logic        slot_clk;
  logic [19:0] next_start;

  // the tick is found a cycle ahead from the next count; the rate it uses
  // only changes while the unit is not synced, and the half subframe is a
  // multiple of 64 cycles, so the low count bits wrap with it
  assign phase_next = strobe ? 2'd1 : ((count_phase == 2'd2) ? 2'd0 : count_phase + 2'd1);
  assign low_next = strobe ? 6'd1 : count[5:0] + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_due <= 1'b0;
    end else begin
      tick_due <= phase_next == x_phase && ((low_next ^ x_start[5:0]) & x_mask) == '0;
    end
  end

  assign passed = x_position >= next_start;

  always_ff @(posedge clk) begin
    if (rst || !ticking || resync) begin
      synced <= 1'b0;
      x_tick <= 1'b0;
      slot_first <= 1'b0;
    end else if (!synced) begin
      x_tick <= 1'b0;
      slot_first <= 1'b0;
      if (!passed) begin
        synced <= 1'b1;
      end
    end else begin
      x_tick <= tick_due;
      slot_first <= tick_due && (x_position == '0 || x_position == next_start);
    end
  end

  // once synced the slot registers change only on a tick; whether a tick
  // starts a slot is a compare of the position, so they still hold on the
  // other ticks
  clock_gate u_slot_gate (
    .clk(clk),
    .enable(rst || !ticking || resync || !synced || tick_due),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst || !ticking || resync) begin
      slot_num <= '1;
      slot_parity <= 1'b0;
      next_start <= '0;
    end else if (!synced) begin
      if (passed) begin
        slot_num <= slot_num + 5'd1;
        next_start <= next_start + ((slot_num == '1) ? first_slot_cycles : slot_cycles);
      end else begin
        slot_parity <= (count >= x_start) ? parity : !parity;
      end
    end else if (x_position == '0) begin
      slot_num <= '0;
      slot_parity <= parity;
      next_start <= first_slot_cycles;
    end else if (x_position == next_start) begin
      slot_num <= slot_num + 5'd1;
      next_start <= next_start + slot_cycles;
    end
  end

  // output ticks and interpolation phase, u = ((n + R/2) mod R) * 64 / R,
  // with output_index = n mod 64, set by the strobe so that n is 0 at the
  // mark; the NCO steps its phase on y_tick, PHASE_LEAD cycles (two samples)
  // ahead of the sample that uses it, so its restart comes with an earlier tick
  logic       y_first;
  logic       y_now;
  logic [5:0] output_index;
  logic [5:0] index_next;

  assign y_first = count == Y_FIRST_COUNT;
  assign y_now = (started || strobe) && phase_now == Y_PHASE;

  always_comb begin
    if (strobe) begin
      index_next = INDEX_FIRST;
    end else if (y_first) begin
      index_next = 6'd0;
    end else begin
      index_next = output_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y_tick <= 1'b0;
      u <= '0;
      output_index <= '0;
      phase_restart <= 1'b0;
    end else begin
      y_tick <= y_now;
      phase_restart <= started && count == RESTART_COUNT && !parity;
      if (y_now) begin
        output_index <= index_next;
        u <= 6'((index_next << (2'd2 - rate)) + 6'd32);
      end else if (strobe) begin
        output_index <= INDEX_FIRST - 6'd1;
      end
    end
  end

  // output flags, aligned with the mixer output; a played slot's first output
  // sample comes first_delay cycles after its x_first, and the due counts wait
  // in a queue that holds at most four, because the delay is under four slots
  logic [19:0] due [4];
  logic [2:0]  due_write;
  logic [2:0]  due_read;
  logic        due_ready;
  logic        due_push;
  logic        mark_now;
  logic        output_on;
  logic [20:0] due_sum;
  logic [19:0] due_count;

  assign due_sum = {1'b0, count} + {1'b0, first_delay};
  assign due_count = (due_sum >= 21'(HALF_SUBFRAME_CYCLES)) ? 20'(due_sum - 21'(HALF_SUBFRAME_CYCLES)) : due_sum[19:0];
  assign due_push = x_valid && x_first && played;
  assign due_ready = due_write != due_read && count == due[due_read[1:0]];
  assign mark_now = started && count == MARK_COUNT;

  always_ff @(posedge clk) begin
    if (rst || !ticking || resync) begin
      due_write <= '0;
      due_read <= '0;
    end else begin
      if (due_push) begin
        due_write <= due_write + 3'd1;
      end
      if (due_ready) begin
        due_read <= due_read + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_due
    logic        due_clk;
    logic [19:0] entry;

    clock_gate u_due_gate (
      .clk(clk),
      .enable(rst || (due_push && due_write[1:0] == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(due_clk)
    );

    always_ff @(posedge due_clk) begin
      entry <= due_count;
    end

    assign due[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_on <= 1'b0;
      smp_tick <= 1'b0;
      mark <= 1'b0;
      first <= 1'b0;
    end else begin
      output_on <= output_on || mark_now;
      smp_tick <= (output_on || mark_now) && phase_now == SMP_PHASE;
      mark <= mark_now;
      first <= due_ready && ticking;
    end
  end

endmodule
