module symbol_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,

  // fill side
  input  logic        fill_start,
  input  logic        fill_done,
  input  logic        fill_buf,
  input  logic        tag_first,
  input  logic        tag_second,
  input  logic [3:0]  tag_bits,
  input  logic        fill_we,
  input  logic [8:0]  fill_addr,
  input  logic [63:0] fill_wdata,

  // transform side
  input  logic        ifft_ce,
  input  logic        ifft_we,
  input  logic        ifft_buf,
  input  logic [8:0]  ifft_addr,
  input  logic [63:0] ifft_wdata,
  input  logic        ifft_done,

  // play side
  input  logic        play_ce,
  input  logic        play_buf,
  input  logic [8:0]  play_addr,
  input  logic [1:0]  play_start,
  input  logic [1:0]  play_stop,
  input  logic [1:0]  discard,

  output logic [63:0] rd_word0,
  output logic [63:0] rd_word1,
  output logic [1:0]  empty,
  output logic [1:0]  filling,
  output logic [1:0]  transform,
  output logic [1:0]  ready,
  output logic [4:0]  slot0,
  output logic [4:0]  slot1,
  output logic [1:0]  parity
);

  // one-hot buffer state, so that the owner selects come straight from flops
  localparam int EMPTY = 0;
  localparam int FILLING = 1;
  localparam int TRANSFORM = 2;
  localparam int READY = 3;
  localparam int PLAYING = 4;

  logic [4:0]  state [2];
  logic [4:0]  slot [2];
  logic [1:0]  ce [2];
  logic        we [2];
  logic        tag_parity [2];
  logic [7:0]  addr [2];
  logic [63:0] wdata [2];
  logic [63:0] macro_rdata [2][2];
  logic [63:0] rdata [2][2];
  logic [1:0]  read_done [2];
  logic        last_macro [2];
  logic [1:0]  playing;

  for (genvar b = 0; b < 2; b++) begin : g_buffer

    always_ff @(posedge clk) begin
      if (rst || !run) begin
        state[b] <= 5'b1 << EMPTY;
      end else if (state[b][EMPTY] && fill_start && (fill_buf == b[0])) begin
        state[b] <= 5'b1 << FILLING;
      end else if (state[b][FILLING] && fill_done && (fill_buf == b[0])) begin
        state[b] <= 5'b1 << TRANSFORM;
      end else if (state[b][TRANSFORM] && ifft_done && (ifft_buf == b[0])) begin
        state[b] <= 5'b1 << READY;
      end else if (state[b][READY] && play_start[b]) begin
        state[b] <= 5'b1 << PLAYING;
      end else if ((state[b][READY] && discard[b]) || (state[b][PLAYING] && play_stop[b])) begin
        state[b] <= 5'b1 << EMPTY;
      end
    end

    assign empty[b] = state[b][EMPTY];
    assign filling[b] = state[b][FILLING];
    assign transform[b] = state[b][TRANSFORM];
    assign ready[b] = state[b][READY];
    assign playing[b] = state[b][PLAYING];

    // slot tag from the first two words
    always_ff @(posedge clk) begin
      if (tag_first && (fill_buf == b[0])) begin
        slot[b] <= {1'b0, tag_bits};
        tag_parity[b] <= 1'b0;
      end else if (tag_second && (fill_buf == b[0])) begin
        slot[b][4] <= tag_bits[1];
        tag_parity[b] <= tag_bits[0];
      end
    end

    // the state picks the one unit that owns the buffer
    always_comb begin
      if (filling[b]) begin
        we[b] = 1'b1;
        addr[b] = fill_addr[8:1];
        wdata[b] = fill_wdata;
        for (int m = 0; m < 2; m++) begin
          ce[b][m] = fill_we && (fill_buf == b[0]) && (fill_addr[0] == m[0]);
        end
      end else if (transform[b]) begin
        we[b] = ifft_we;
        addr[b] = ifft_addr[8:1];
        wdata[b] = ifft_wdata;
        for (int m = 0; m < 2; m++) begin
          ce[b][m] = ifft_ce && (ifft_buf == b[0]) && (ifft_addr[0] == m[0]);
        end
      end else begin
        we[b] = 1'b0;
        addr[b] = play_addr[8:1];
        wdata[b] = fill_wdata;
        for (int m = 0; m < 2; m++) begin
          ce[b][m] = play_ce && (ready[b] || playing[b]) && (play_buf == b[0]) && (play_addr[0] == m[0]);
        end
      end
    end

    // macro 0 holds the even words, macro 1 the odd words
    sram_256x64 u_even (
      .clk   (clk),
      .ce    (ce[b][0]),
      .we    (we[b]),
      .addr  (addr[b]),
      .wdata (wdata[b]),
      .rdata (macro_rdata[b][0])
    );

    sram_256x64 u_odd (
      .clk   (clk),
      .ce    (ce[b][1]),
      .we    (we[b]),
      .addr  (addr[b]),
      .wdata (wdata[b]),
      .rdata (macro_rdata[b][1])
    );

    // read data registered straight off the macros
    for (genvar m = 0; m < 2; m++) begin : g_macro
      logic        read_clk;
      logic [63:0] read_data;

      always_ff @(posedge clk) begin
        if (rst) begin
          read_done[b][m] <= 1'b0;
        end else begin
          read_done[b][m] <= ce[b][m] && !we[b];
        end
      end

      clock_gate u_read_gate (
        .clk(clk),
        .enable(rst || read_done[b][m]),
        .test_enable(scan_en),
        .gated_clk(read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_data <= macro_rdata[b][m];
      end

      assign rdata[b][m] = read_data;
    end

    always_ff @(posedge clk) begin
      if (read_done[b][1]) begin
        last_macro[b] <= 1'b1;
      end else if (read_done[b][0]) begin
        last_macro[b] <= 1'b0;
      end
    end

  end

  assign rd_word0 = rdata[0][last_macro[0]];
  assign rd_word1 = rdata[1][last_macro[1]];
  assign slot0 = slot[0];
  assign slot1 = slot[1];
  assign parity = {tag_parity[1], tag_parity[0]};

endmodule
