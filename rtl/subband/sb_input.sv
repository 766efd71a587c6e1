module sb_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        accept,
  input  logic [1:0]  nsize,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic [7:0]  sym_tag,
  output logic        sym_ready,
  input  logic [1:0]  empty,
  input  logic [1:0]  filling,
  output logic        fill_start,
  output logic        fill_done,
  output logic        fill_buf,
  output logic        tag_first,
  output logic        tag_second,
  output logic [3:0]  tag_bits,
  output logic        fill_we,
  output logic [8:0]  fill_addr,
  output logic [63:0] fill_wdata,
  output logic        error
);

  logic        take;
  logic        open;
  logic        start;
  logic        body;
  logic        stray;
  logic [9:0]  count;
  logic [9:0]  last;
  logic [31:0] held;
  logic        open_next;
  logic        room;
  logic        held_clk;
  logic        count_clk;

  // a word taken in the cycle that run falls is dropped
  assign take = sym_valid && sym_ready && run;
  assign open = |filling;
  assign start = take && sym_tag[3];
  assign body = take && !sym_tag[3] && open;
  assign stray = take && !sym_tag[3] && !open;
  assign last = {nsize[1], |nsize, 8'hff};

  // a start word restarts the open buffer, else takes the lowest empty one
  assign fill_buf = open ? filling[1] : !empty[0];
  assign fill_start = start;
  assign fill_done = body && (count == last);
  assign tag_first = start;
  assign tag_second = body && (count == 10'd1);
  assign tag_bits = sym_tag[7:4];

  // even bin waits in held, the odd bin completes the word
  assign fill_we = body && count[0];
  assign fill_addr = count[9:1];
  assign fill_wdata = {sym_data, held};

  clock_gate u_held_gate (
    .clk(clk),
    .enable(rst || take),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= sym_data;
  end

  clock_gate u_count_gate (
    .clk(clk),
    .enable(rst || !run || start || body),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || !run) begin
      count <= '0;
    end else if (start) begin
      count <= 10'd1;
    end else begin
      count <= count + 10'd1;
    end
  end

  // room for a start word looks one cycle ahead, so the closing word of a
  // symbol is seen; any other word needs no buffer and is taken at once
  assign open_next = start || (open && !fill_done);
  assign sym_ready = room || (accept && !(sym_valid && sym_tag[3]));

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
      error <= 1'b0;
    end else begin
      room <= accept && (open_next || (|empty));
      error <= (start && open) || stray;
    end
  end

endmodule
