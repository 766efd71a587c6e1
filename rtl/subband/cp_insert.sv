module cp_insert (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic [1:0]  mu,
  input  logic [1:0]  nsize,
  input  logic        x_tick,
  input  logic        slot_first,
  input  logic [4:0]  slot_num,
  input  logic        slot_parity,
  input  logic [1:0]  ready,
  input  logic [4:0]  slot0,
  input  logic [4:0]  slot1,
  input  logic [1:0]  parity,
  input  logic [63:0] rd_word0,
  input  logic [63:0] rd_word1,
  output logic        play_ce,
  output logic        play_buf,
  output logic [8:0]  play_addr,
  output logic [1:0]  play_start,
  output logic [1:0]  play_stop,
  output logic [1:0]  discard,
  output logic        late,
  output logic        x_valid,
  output logic [15:0] x_i,
  output logic [15:0] x_q,
  output logic        x_first,
  output logic        x_play,
  output logic        played
);

  logic [4:0]  slot [2];
  logic [1:0]  same;
  logic [1:0]  earlier;
  logic        hit;
  logic        pick;
  logic        begin_slot;
  logic [6:0]  long_units;
  logic [6:0]  start_units;
  logic [9:0]  last_pos;
  logic [9:0]  first_pos;
  logic [9:0]  position;
  logic        active;
  logic        body;
  logic        current;
  logic [9:0]  pos;
  logic        last_sample;
  logic [9:0]  location;
  logic        half;
  logic [2:0]  tick_delay;
  logic [2:0]  first_delay;
  logic [1:0]  play_delay;
  logic [1:0]  half_delay;
  logic [1:0]  buf_delay;
  logic [63:0] word;
  logic        tick_clk;
  logic        sample_clk;

  function automatic logic [9:0] bitrev(input logic [9:0] value, input logic [1:0] size);
    logic [9:0] result;
    result = '0;
    for (int k = 0; k < 10; k++) begin
      if (size == 2'd2) begin
        result[k] = value[9 - k];
      end else if ((size == 2'd1) && (k < 9)) begin
        result[k] = value[8 - k];
      end else if ((size == 2'd0) && (k < 8)) begin
        result[k] = value[7 - k];
      end
    end
    return result;
  endfunction

  // slot match; a tag of the other parity is the next half subframe
  // when its slot number is not above the current one
  assign slot[0] = slot0;
  assign slot[1] = slot1;

  for (genvar b = 0; b < 2; b++) begin : g_match
    assign same[b] = ready[b] && (parity[b] == slot_parity) && (slot[b] == slot_num);
    assign earlier[b] = ready[b] && ((parity[b] == slot_parity) ? (slot[b] < slot_num) : (slot[b] > slot_num));
  end

  assign hit = |same;
  assign pick = !same[0];
  assign begin_slot = x_tick && slot_first;

  // the prefix starts at N - 9N/128, or N*2^mu/128 earlier in slot 0, in units of N/128
  always_comb begin
    case (mu)
      2'd0: long_units = 7'd118;
      2'd1: long_units = 7'd117;
      default: long_units = 7'd115;
    endcase
  end

  assign start_units = (slot_num == 5'd0) ? long_units : 7'd119;
  assign first_pos = {2'b00, start_units, 1'b0} << nsize;
  assign last_pos = {nsize[1], |nsize, 8'hff};

  assign position = begin_slot ? first_pos : pos;
  assign last_sample = body && (pos == last_pos);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      active <= 1'b0;
      body <= 1'b0;
    end else if (begin_slot) begin
      active <= hit;
      body <= 1'b0;
    end else if (x_tick && active) begin
      if (last_sample) begin
        active <= 1'b0;
      end
      if (pos == last_pos) begin
        body <= 1'b1;
      end
    end
  end

  // position and read location move on the subband sample tick
  clock_gate u_tick_gate (
    .clk(clk),
    .enable(rst || x_tick),
    .test_enable(scan_en),
    .gated_clk(tick_clk)
  );

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      current <= pick;
    end
  end

  // first_pos is even, so the next position needs no carry
  always_ff @(posedge tick_clk) begin
    if (begin_slot) begin
      pos <= first_pos | 10'd1;
    end else begin
      pos <= (pos + 10'd1) & last_pos;
    end
  end

  // buffer events, one cycle after the tick so that the read still finds the buffer owned
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      play_start <= '0;
      play_stop <= '0;
      discard <= '0;
      late <= 1'b0;
    end else begin
      play_start <= (begin_slot && hit) ? {pick, !pick} : 2'b00;
      if (begin_slot) begin
        play_stop <= active ? {current, !current} : 2'b00;
      end else begin
        play_stop <= (x_tick && active && last_sample) ? {current, !current} : 2'b00;
      end
      discard <= begin_slot ? earlier : 2'b00;
      late <= begin_slot && (|earlier);
    end
  end

  // read request
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      play_ce <= 1'b0;
    end else begin
      play_ce <= x_tick && (begin_slot ? hit : active);
    end
  end

  always_ff @(posedge tick_clk) begin
    location <= bitrev(position, nsize);
    play_buf <= begin_slot ? pick : current;
  end

  assign play_addr = location[9:1];
  assign half = location[0];

  // output pipeline, CP_LAT cycles from the tick
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      tick_delay <= '0;
      first_delay <= '0;
      play_delay <= '0;
      x_valid <= 1'b0;
      x_first <= 1'b0;
      x_play <= 1'b0;
      played <= 1'b0;
    end else begin
      tick_delay <= {tick_delay[1:0], x_tick};
      first_delay <= {first_delay[1:0], begin_slot};
      play_delay <= {play_delay[0], play_ce};
      x_valid <= tick_delay[2];
      x_first <= first_delay[2];
      x_play <= play_delay[1];
      played <= first_delay[2] && play_delay[1];
    end
  end

  // the sample is nonzero only while x_play is set, so it loads with a read
  // and clears in the cycle after
  clock_gate u_sample_gate (
    .clk(clk),
    .enable(rst || play_delay[1] || x_play),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst || !run || !play_delay[1]) begin
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_i <= half_delay[1] ? word[63:48] : word[31:16];
      x_q <= half_delay[1] ? word[47:32] : word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    half_delay <= {half_delay[0], half};
    buf_delay <= {buf_delay[0], play_buf};
  end

  assign word = buf_delay[1] ? rd_word1 : rd_word0;

endmodule
