module fir_schedule
  import txdfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       run,
  input  logic       x_valid,
  input  logic       start_bank,
  input  logic [5:0] start_length,
  input  logic       coef_accept,
  input  logic       idle_bank,
  input  logic [4:0] coef_word,
  output logic [2:0] x_lane,
  output logic       hist_done,
  output logic       clearing,
  output logic       newer_ce,
  output logic       newer_we,
  output logic [5:0] newer_addr,
  output logic       older_ce,
  output logic       older_we,
  output logic [5:0] older_addr,
  output logic       boundary_load,
  output logic       coef_ce,
  output logic       coef_we,
  output logic [5:0] coef_addr,
  output logic       prime,
  output logic       tap,
  output logic       near_move,
  output logic       far_move,
  output logic       coef_move,
  output logic [2:0] near_base,
  output logic [3:0] far_base,
  output logic [3:0] coef_base,
  output logic [2:0] pair_count,
  output logic       first,
  output logic       capture,
  output logic       z_valid
);

  localparam int P = FIR_PAIRS;

  // 64 newer writes, 4 reads that load the boundary word, 64 older writes
  localparam logic [7:0] CLEAR_END = 8'd132;

  // start, first step, four control stages, five arithmetic stages
  localparam logic [5:0] CAPTURE_AT = 6'd11;

  // sample count, cleared by the history clear
  logic       count_clk;
  logic [8:0] count;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(rst || x_valid || clearing),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || !run)
      count <= '0;
    else
      count <= count + 9'd1;
  end

  assign x_lane = count[2:0];

  // sample being filtered
  logic       start;
  logic [2:0] phase;
  logic [5:0] group;
  logic [5:0] length;
  logic       bank;

  always_ff @(posedge clk) begin
    if (rst)
      start <= 1'b0;
    else
      start <= run && x_valid;
  end

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(rst || x_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    phase <= count[2:0];
    group <= count[8:3];
    length <= start_length;
    bank <= start_bank;
  end

  // step machine, four cycles ahead of the windows
  logic       step_clk;
  logic       active;
  logic       step_first;
  logic [9:0] remain;
  logic [2:0] near_pos;
  logic [3:0] far_pos;
  logic [3:0] coef_pos;
  logic [6:0] near_left;
  logic [6:0] far_left;
  logic [4:0] coef_left;
  logic [5:0] near_next;
  logic [5:0] far_next;
  logic [5:0] coef_next;
  logic       near_read;
  logic       far_read;
  logic       coef_read;

  // a stream moves into its next word when its lane position plus P reaches the word size
  logic       near_move_step;
  logic       far_move_step;
  logic       coef_move_step;

  assign near_move_step = active && {1'b0, near_pos} + 4'(P) >= 4'd8;
  assign far_move_step = active && {1'b0, far_pos} + 5'(P) >= 5'd8;
  assign coef_move_step = active && {1'b0, coef_pos} + 5'(P) >= 5'd16;
  assign near_read = near_move_step && near_left != '0;
  assign far_read = far_move_step && far_left != '0;
  assign coef_read = coef_move_step && coef_left != '0;

  // remain is zero whenever active is clear, so the machine only moves on start and active
  clock_gate u_step_gate (
    .clk(clk),
    .enable(rst || start || active),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst || !run) begin
      active <= 1'b0;
      remain <= '0;
    end else if (start) begin
      active <= 1'b1;
      remain <= {length, 4'd0};
    end else begin
      active <= remain > 10'(P);
      remain <= remain > 10'(P) ? remain - 10'(P) : '0;
    end
  end

  // the far stream starts one word early when the boundary word holds none of its samples;
  // the read counters keep their multiplexers, since their reads are decoded in the same cycle
  always_ff @(posedge step_clk) begin
    if (start) begin
      step_first <= 1'b1;
      near_pos <= phase;
      far_pos <= 4'd8 - {1'b0, phase};
      coef_pos <= '0;
      near_left <= {length, 1'b0} - 7'(length != '0 && phase == '0);
      far_left <= {length, 1'b0};
      coef_left <= length == '0 ? '0 : 5'(length - 6'd1);
      near_next <= group + 6'd1;
      far_next <= group - 6'd1;
      coef_next <= {bank, 5'd1};
    end else begin
      step_first <= 1'b0;
      near_pos <= near_pos + 3'(P);
      far_pos <= {1'b0, far_pos[2:0] + 3'(P)};
      coef_pos <= coef_pos + 4'(P);
      if (near_read) begin
        near_left <= near_left - 7'd1;
        near_next <= near_next + 6'd1;
      end
      if (far_read) begin
        far_left <= far_left - 7'd1;
        far_next <= far_next - 6'd1;
      end
      if (coef_read) begin
        coef_left <= coef_left - 5'd1;
        coef_next <= coef_next + 6'd1;
      end
    end
  end

  // window control, delayed to the cycle the read words arrive; the flags move in
  // every cycle and the positions only behind a step
  logic [2:0]  step_count;
  logic [3:0]  tap_delay;
  logic [4:0]  flags         [4];
  logic [13:0] position_in   [4];
  logic [13:0] position_out  [4];
  logic [3:0]  position_load;

  assign step_count = remain > 10'd7 ? 3'd7 : remain[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_delay <= '0;
      for (int i = 0; i < 4; i++)
        flags[i] <= '0;
    end else begin
      tap_delay <= {tap_delay[2:0], active};
      flags[0] <= {start, active && step_first, near_move_step, far_move_step, coef_move_step};
      for (int i = 1; i < 4; i++)
        flags[i] <= flags[i - 1];
    end
  end

  assign tap = tap_delay[3];
  assign {prime, first, near_move, far_move, coef_move} = flags[3];

  assign position_in[0] = {near_pos, far_pos, coef_pos, step_count};
  assign position_load = {tap_delay[2:0], active};

  for (genvar i = 1; i < 4; i++) begin : g_link
    assign position_in[i] = position_out[i - 1];
  end

  for (genvar i = 0; i < 4; i++) begin : g_stage
    logic        position_clk;
    logic [13:0] position;

    clock_gate u_position_gate (
      .clk(clk),
      .enable(rst || position_load[i]),
      .test_enable(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk)
      position <= position_in[i];

    assign position_out[i] = position;
  end

  assign {near_base, far_base, coef_base, pair_count} = position_out[3];

  // history reads go out a cycle after the coefficient reads, which take a cycle longer
  logic       near_request;
  logic       far_request;
  logic [5:0] near_request_addr;
  logic [5:0] far_request_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_request <= 1'b0;
      far_request <= 1'b0;
    end else begin
      near_request <= near_read;
      far_request <= far_read;
    end
  end

  // the next addresses change only behind a step, so their copies follow a cycle later
  logic stepped;
  logic request_clk;

  always_ff @(posedge clk) begin
    if (rst)
      stepped <= 1'b0;
    else
      stepped <= start || active;
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(rst || stepped),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    near_request_addr <= near_next;
    far_request_addr <= far_next;
  end

  // history clear while run is low; clear_zero and clear_done hold clear_count == 0
  // and clear_count == CLEAR_END as registers, so the counter's gate opens only
  // while it counts or has to return to zero
  logic [7:0] clear_count;
  logic       clear_zero;
  logic       clear_done;
  logic       clear_clk;

  always_ff @(posedge clk) begin
    clear_zero <= rst || run;
    clear_done <= !rst && !run && (clear_count == CLEAR_END - 8'd1 || clear_count == CLEAR_END);
  end

  assign clearing = !run && !clear_done;

  clock_gate u_clear_gate (
    .clk(clk),
    .enable(rst || (run && !clear_zero) || clearing),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst || run)
      clear_count <= '0;
    else
      clear_count <= clear_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      hist_done <= 1'b0;
    else if (!run)
      hist_done <= clear_done;
  end

  // word moves in free slots
  logic write_pending;
  logic move_pending;
  logic boundary_pending;
  logic write_issue;
  logic move_issue;
  logic boundary_issue;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      write_pending <= 1'b0;
      move_pending <= 1'b0;
      boundary_pending <= 1'b0;
    end else if (start) begin
      write_pending <= 1'b1;
      move_pending <= phase == 3'd7;
      boundary_pending <= phase == 3'd7;
    end else begin
      if (write_issue)
        write_pending <= 1'b0;
      if (move_issue)
        move_pending <= 1'b0;
      if (boundary_issue)
        boundary_pending <= 1'b0;
    end
  end

  // newer macro
  logic       newer_access;
  logic       newer_write;
  logic       newer_tag;
  logic [5:0] newer_target;

  always_comb begin
    newer_access = 1'b0;
    newer_write = 1'b0;
    newer_tag = 1'b0;
    newer_target = near_request_addr;
    write_issue = 1'b0;
    boundary_issue = 1'b0;
    if (clearing) begin
      newer_target = clear_count[5:0];
      newer_access = clear_count < 8'd68;
      newer_write = clear_count < 8'd64;
      newer_tag = clear_count >= 8'd64 && clear_count < 8'd68;
    end else if (near_request) begin
      newer_access = 1'b1;
    end else if (write_pending) begin
      newer_access = 1'b1;
      newer_write = 1'b1;
      newer_target = group;
      write_issue = 1'b1;
    end else if (boundary_pending && !move_pending) begin
      newer_access = 1'b1;
      newer_tag = 1'b1;
      newer_target = group + 6'd1;
      boundary_issue = 1'b1;
    end
  end

  // older macro, where at full length the move waits for the last far read of that word
  logic       older_access;
  logic       older_write;
  logic [5:0] older_target;

  always_comb begin
    older_access = 1'b0;
    older_write = 1'b0;
    older_target = far_request_addr;
    move_issue = 1'b0;
    if (clearing) begin
      older_target = clear_count[5:0];
      older_access = clear_count >= 8'd68;
      older_write = clear_count >= 8'd68;
    end else if (far_request) begin
      older_access = 1'b1;
    end else if (move_pending && (length != 6'd32 || far_left == '0)) begin
      older_access = 1'b1;
      older_write = 1'b1;
      older_target = group;
      move_issue = 1'b1;
    end
  end

  // coefficient macro
  logic       queue_full;
  logic [5:0] queue_addr;
  logic       coef_access;
  logic       coef_write;
  logic [5:0] coef_target;
  logic       queue_issue;

  always_comb begin
    coef_access = 1'b0;
    coef_write = 1'b0;
    coef_target = coef_next;
    queue_issue = 1'b0;
    if (start) begin
      coef_access = 1'b1;
      coef_target = {bank, 5'd0};
    end else if (coef_read) begin
      coef_access = 1'b1;
    end else if (queue_full) begin
      coef_access = 1'b1;
      coef_write = 1'b1;
      coef_target = queue_addr;
      queue_issue = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_full <= 1'b0;
    else if (coef_accept)
      queue_full <= 1'b1;
    else if (queue_issue)
      queue_full <= 1'b0;
    if (coef_accept)
      queue_addr <= {idle_bank, coef_word};
  end

  // macro controls
  logic [1:0] boundary_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      newer_ce <= 1'b0;
      newer_we <= 1'b0;
      older_ce <= 1'b0;
      older_we <= 1'b0;
      coef_ce <= 1'b0;
      coef_we <= 1'b0;
      boundary_tag <= '0;
      boundary_load <= 1'b0;
    end else begin
      newer_ce <= newer_access;
      newer_we <= newer_write;
      older_ce <= older_access;
      older_we <= older_write;
      coef_ce <= coef_access;
      coef_we <= coef_write;
      boundary_tag <= {boundary_tag[0], newer_tag};
      boundary_load <= boundary_tag[1];
    end
    newer_addr <= newer_target;
    older_addr <= older_target;
    coef_addr <= coef_target;
  end

  // output timing, taken from the arrival of the next sample; capture is loaded a
  // cycle ahead because it enables the result's gate
  logic [5:0] since;
  logic       have_current;
  logic       have_previous;

  always_ff @(posedge clk) begin
    if (rst)
      since <= '1;
    else if (x_valid)
      since <= 6'd1;
    else if (since != '1)
      since <= since + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      have_current <= 1'b0;
      have_previous <= 1'b0;
    end else if (x_valid) begin
      have_current <= 1'b1;
      have_previous <= have_current;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      capture <= 1'b0;
    else
      capture <= run && have_previous && !x_valid && since == CAPTURE_AT - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      z_valid <= 1'b0;
    else
      z_valid <= have_previous && since == 6'(FIR_LAT_EXTRA - 1);
  end

endmodule
