module ifft (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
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
  logic        tw_count_clk;
  logic        loaded;
  logic        tw_write;
  logic        tw_ce;
  logic [7:0]  tw_macro_addr;
  logic [31:0] tw_rdata;

  logic        busy;
  logic        start;
  logic        stage_end;
  logic        stage_clk;
  logic        cycle_clk;
  logic        read_pair_clk;
  logic        write_pair_clk;
  logic        mem_addr_clk;
  logic        first_angle_clk;
  logic        angle_clk;
  logic [10:0] cycle;
  logic [1:0]  phase;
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
  logic        access;
  logic        write_sel;
  logic [63:0] rd_word;
  logic [63:0] result_x;
  logic [63:0] result_y;

  // twiddle table, counted in after reset
  assign loaded = tw_count[8];
  assign tw_write = tw_we && !loaded;

  clock_gate u_tw_count_gate (
    .clk(clk),
    .enable(rst || tw_write),
    .test_enable(scan_en),
    .gated_clk(tw_count_clk)
  );

  always_ff @(posedge tw_count_clk) begin
    if (rst) begin
      tw_count <= '0;
    end else begin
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
  assign phase = cycle[1:0];
  assign start = !busy && !done && loaded && (|transform);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (stage_end && last_stage) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // stage end and the read and write windows, registered a cycle ahead for the gates
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      stage_end <= 1'b0;
      reading <= 1'b0;
      writing <= 1'b0;
    end else if (start || (stage_end && !last_stage)) begin
      stage_end <= 1'b0;
      reading <= 1'b1;
      writing <= 1'b0;
    end else if (stage_end) begin
      stage_end <= 1'b0;
      reading <= 1'b0;
      writing <= 1'b0;
    end else begin
      stage_end <= busy && (cycle == points + 11'd10);
      reading <= reading && (cycle != points - 11'd1);
      writing <= writing || (busy && (cycle == 11'd13));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mem_buf <= !transform[0];
      size <= nsize;
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(rst || start || stage_end),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (start) begin
      scale_bits <= scale;
      low <= 8'hff >> (2'd2 - nsize);
      step <= 10'd8 >> nsize;
      last_stage <= 1'b0;
    end else begin
      scale_bits <= scale_bits >> 1;
      low <= low >> 1;
      step <= step << 1;
      last_stage <= (step[8:0] == '0);
    end
  end

  clock_gate u_cycle_gate (
    .clk(clk),
    .enable(rst || start || busy),
    .test_enable(scan_en),
    .gated_clk(cycle_clk)
  );

  always_ff @(posedge cycle_clk) begin
    if (start || stage_end) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 11'd1;
    end
  end

  // pair addresses: x has a zero inserted at the span bit, y a one
  assign read_x = reading && (phase == 2'd0);
  assign read_y = reading && (phase == 2'd1);
  assign write_x = writing && (phase == 2'd2);
  assign write_y = writing && (phase == 2'd3);

  clock_gate u_read_pair_gate (
    .clk(clk),
    .enable(rst || start || stage_end || read_y),
    .test_enable(scan_en),
    .gated_clk(read_pair_clk)
  );

  always_ff @(posedge read_pair_clk) begin
    if (start || stage_end) begin
      read_pair <= '0;
    end else begin
      read_pair <= read_pair + 8'd1;
    end
  end

  clock_gate u_write_pair_gate (
    .clk(clk),
    .enable(rst || start || stage_end || write_y),
    .test_enable(scan_en),
    .gated_clk(write_pair_clk)
  );

  always_ff @(posedge write_pair_clk) begin
    if (start || stage_end) begin
      write_pair <= '0;
    end else begin
      write_pair <= write_pair + 8'd1;
    end
  end

  assign pair = phase[1] ? write_pair : read_pair;
  assign word_x = {pair & ~low, 1'b0} | {1'b0, pair & low};
  assign word_y = word_x | ({low, 1'b1} ^ {1'b0, low});
  assign access = read_x || read_y || write_x || write_y;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= access;
      mem_we <= write_x || write_y;
    end
  end

  // the address is read by the buffers only with mem_ce, so it loads with each access
  clock_gate u_mem_addr_gate (
    .clk(clk),
    .enable(rst || access),
    .test_enable(scan_en),
    .gated_clk(mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk) begin
    mem_addr <= (read_y || write_y) ? word_y : word_x;
    write_sel <= write_y;
  end

  // twiddle angle: the table is read for the first butterfly of a pair at phase 3, for the second at phase 1
  clock_gate u_first_angle_gate (
    .clk(clk),
    .enable(rst || start || stage_end || (busy && (phase == 2'd2))),
    .test_enable(scan_en),
    .gated_clk(first_angle_clk)
  );

  always_ff @(posedge first_angle_clk) begin
    if (start || stage_end) begin
      first_angle <= '0;
    end else begin
      first_angle <= first_angle + step[8:0];
    end
  end

  clock_gate u_angle_gate (
    .clk(clk),
    .enable(rst || (busy && !phase[0])),
    .test_enable(scan_en),
    .gated_clk(angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    if (phase[1]) begin
      angle <= first_angle;
    end else begin
      angle <= angle + step[9:1];
    end
  end

  assign rd_word = mem_buf ? rd_word1 : rd_word0;

  ifft_butterfly u_butterfly (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .active     (busy),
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
