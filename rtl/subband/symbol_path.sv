module symbol_path (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        accept,
  input  logic [1:0]  mu,
  input  logic [1:0]  nsize,
  input  logic [1:0]  rate,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic [7:0]  sym_tag,
  output logic        sym_ready,
  input  logic [9:0]  scale,
  input  logic        tw_we,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_data,
  input  logic        x_tick,
  input  logic        slot_first,
  input  logic [4:0]  slot_num,
  input  logic        slot_parity,
  output logic        x_valid,
  output logic [15:0] x_i,
  output logic [15:0] x_q,
  output logic        x_first,
  output logic        x_play,
  output logic        played,
  output logic        free,
  output logic        late,
  output logic        error
);

  logic        fill_start;
  logic        fill_done;
  logic        fill_buf;
  logic        tag_first;
  logic        tag_second;
  logic [3:0]  tag_bits;
  logic        fill_we;
  logic [8:0]  fill_addr;
  logic [63:0] fill_wdata;

  logic        ifft_ce;
  logic        ifft_we;
  logic        ifft_buf;
  logic [8:0]  ifft_addr;
  logic [63:0] ifft_wdata;
  logic        ifft_done;

  logic        play_ce;
  logic        play_buf;
  logic [8:0]  play_addr;
  logic [1:0]  play_start;
  logic [1:0]  play_stop;
  logic [1:0]  discard;

  logic [63:0] rd_word0;
  logic [63:0] rd_word1;
  logic [1:0]  empty;
  logic [1:0]  filling;
  logic [1:0]  transform;
  logic [1:0]  ready;
  logic [4:0]  slot0;
  logic [4:0]  slot1;
  logic [1:0]  parity;

  sb_input u_input (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .run        (run),
    .accept     (accept),
    .nsize      (nsize),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_tag    (sym_tag),
    .sym_ready  (sym_ready),
    .empty      (empty),
    .filling    (filling),
    .fill_start (fill_start),
    .fill_done  (fill_done),
    .fill_buf   (fill_buf),
    .tag_first  (tag_first),
    .tag_second (tag_second),
    .tag_bits   (tag_bits),
    .fill_we    (fill_we),
    .fill_addr  (fill_addr),
    .fill_wdata (fill_wdata),
    .error      (error)
  );

  symbol_buffer u_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .run        (run),
    .fill_start (fill_start),
    .fill_done  (fill_done),
    .fill_buf   (fill_buf),
    .tag_first  (tag_first),
    .tag_second (tag_second),
    .tag_bits   (tag_bits),
    .fill_we    (fill_we),
    .fill_addr  (fill_addr),
    .fill_wdata (fill_wdata),
    .ifft_ce    (ifft_ce),
    .ifft_we    (ifft_we),
    .ifft_buf   (ifft_buf),
    .ifft_addr  (ifft_addr),
    .ifft_wdata (ifft_wdata),
    .ifft_done  (ifft_done),
    .play_ce    (play_ce),
    .play_buf   (play_buf),
    .play_addr  (play_addr),
    .play_start (play_start),
    .play_stop  (play_stop),
    .discard    (discard),
    .rd_word0   (rd_word0),
    .rd_word1   (rd_word1),
    .empty      (empty),
    .filling    (filling),
    .transform  (transform),
    .ready      (ready),
    .slot0      (slot0),
    .slot1      (slot1),
    .parity     (parity)
  );

  ifft u_ifft (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .run       (run),
    .nsize     (nsize),
    .scale     (scale),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_data   (tw_data),
    .transform (transform),
    .rd_word0  (rd_word0),
    .rd_word1  (rd_word1),
    .mem_ce    (ifft_ce),
    .mem_we    (ifft_we),
    .mem_buf   (ifft_buf),
    .mem_addr  (ifft_addr),
    .mem_wdata (ifft_wdata),
    .done      (ifft_done)
  );

  cp_insert u_cp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .run         (run),
    .mu          (mu),
    .nsize       (nsize),
    .x_tick      (x_tick),
    .slot_first  (slot_first),
    .slot_num    (slot_num),
    .slot_parity (slot_parity),
    .ready       (ready),
    .slot0       (slot0),
    .slot1       (slot1),
    .parity      (parity),
    .rd_word0    (rd_word0),
    .rd_word1    (rd_word1),
    .play_ce     (play_ce),
    .play_buf    (play_buf),
    .play_addr   (play_addr),
    .play_start  (play_start),
    .play_stop   (play_stop),
    .discard     (discard),
    .late        (late),
    .x_valid     (x_valid),
    .x_i         (x_i),
    .x_q         (x_q),
    .x_first     (x_first),
    .x_play      (x_play),
    .played      (played)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 1'b0;
    end else begin
      free <= accept && (|empty);
    end
  end

endmodule
