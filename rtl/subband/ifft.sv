module ifft (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [1:0]  nsize,
  input  logic [9:0]  scale,
  input  logic        tw_we,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_data,
  input  logic [1:0]  transform,
  input  logic [63:0] rd_word0,
  input  logic [63:0] rd_word1,
  output logic        mem_ce,
  output logic        mem_we,
  output logic        mem_buf,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic        done
);

  logic [8:0]  tw_count;
  logic        loaded;
  logic        tw_write;
  logic        tw_ce;
  logic [7:0]  tw_macro_addr;
  logic [31:0] tw_rdata;

  logic        busy;
  logic        start;
  logic [10:0] cycle;
  logic [1:0]  phase;
  logic [10:0] cycle_last;
  logic [1:0]  size;
  logic [10:0] points;
  logic        reading;
  logic        writing;
  logic        last_stage;
  logic [7:0]  low;
  logic [9:0]  step;
  logic [9:0]  scale_bits;
  logic [8:0]  first_angle;
  logic [8:0]  angle;
  logic [7:0]  read_pair;
  logic [7:0]  write_pair;
  logic [7:0]  pair;
  logic [8:0]  word_x;
  logic [8:0]  word_y;
  logic        read_x;
  logic        read_y;
  logic        write_x;
  logic        write_y;
  logic        write_sel;
  logic [63:0] rd_word;
  logic [63:0] result_x;
  logic [63:0] result_y;

  // twiddle table, counted in after reset
  assign loaded = tw_count[8];
  assign tw_write = tw_we && !loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_count <= '0;
    end else if (tw_write) begin
      tw_count <= tw_count + 9'd1;
    end
  end

  assign tw_ce = tw_write || (busy && phase[0]);
  assign tw_macro_addr = tw_write ? tw_addr : angle[7:0];

  sram_256x32 u_twiddle (
    .clk   (clk),
    .ce    (tw_ce),
    .we    (tw_write),
    .addr  (tw_macro_addr),
    .wdata (tw_data),
    .rdata (tw_rdata)
  );

  // a pair is read at phases 0 and 1 and written back 14 cycles later at phases 2 and 3;
  // each stage runs 12 cycles past its last read so that the next stage reads only written words
  assign points = 11'd256 << size;
  assign cycle_last = points + 11'd11;
  assign phase = cycle[1:0];
  assign reading = busy && (cycle < points);
  assign writing = busy && (cycle >= 11'd14);
  assign start = !busy && !done && loaded && (|transform);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && (cycle == cycle_last) && last_stage) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mem_buf <= !transform[0];
      size <= nsize;
      scale_bits <= scale;
      low <= 8'hff >> (2'd2 - nsize);
      step <= 10'd8 >> nsize;
      last_stage <= 1'b0;
    end else if (busy && (cycle == cycle_last)) begin
      scale_bits <= scale_bits >> 1;
      low <= low >> 1;
      step <= step << 1;
      last_stage <= (step[8:0] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (start || (busy && (cycle == cycle_last))) begin
      cycle <= '0;
    end else if (busy) begin
      cycle <= cycle + 11'd1;
    end
  end

  // pair addresses: x has a zero inserted at the span bit, y a one
  always_ff @(posedge clk) begin
    if (start || (busy && (cycle == cycle_last))) begin
      read_pair <= '0;
      write_pair <= '0;
    end else begin
      if (reading && (phase == 2'd1)) begin
        read_pair <= read_pair + 8'd1;
      end
      if (writing && (phase == 2'd3)) begin
        write_pair <= write_pair + 8'd1;
      end
    end
  end

  assign read_x = reading && (phase == 2'd0);
  assign read_y = reading && (phase == 2'd1);
  assign write_x = writing && (phase == 2'd2);
  assign write_y = writing && (phase == 2'd3);
  assign pair = phase[1] ? write_pair : read_pair;
  assign word_x = {pair & ~low, 1'b0} | {1'b0, pair & low};
  assign word_y = word_x | ({low, 1'b1} ^ {1'b0, low});

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= read_x || read_y || write_x || write_y;
      mem_we <= write_x || write_y;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= (read_y || write_y) ? word_y : word_x;
    write_sel <= write_y;
  end

  // twiddle angle: the table is read for the first butterfly of a pair at phase 3, for the second at phase 1
  always_ff @(posedge clk) begin
    if (start || (busy && (cycle == cycle_last))) begin
      first_angle <= '0;
    end else if (phase == 2'd2) begin
      first_angle <= first_angle + step[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      angle <= first_angle;
    end else if (phase == 2'd0) begin
      angle <= angle + step[9:1];
    end
  end

  assign rd_word = mem_buf ? rd_word1 : rd_word0;

  ifft_butterfly u_butterfly (
    .clk        (clk),
    .phase      (phase),
    .last_stage (last_stage),
    .scale_bit  (scale_bits[0]),
    .rd_word    (rd_word),
    .tw_rdata   (tw_rdata),
    .tw_upper   (angle[8]),
    .word_x     (result_x),
    .word_y     (result_y)
  );

  assign mem_wdata = write_sel ? result_y : result_x;

endmodule
