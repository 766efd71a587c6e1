module steer
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // west edge
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [31:0] sym_data,
  input  logic [7:0]  sym_tag,
  output logic [5:0]  sym_free,
  input  logic        sym_sync,

  // symbol bus, word is {tag, data}
  output logic [5:0]  bus_valid,
  output logic [39:0] bus_word,
  input  logic [5:0]  bus_ready,

  input  logic [5:0]  sts_free,
  output logic        sync_pulse,
  output logic        bad_index
);

  // port register with skid
  logic [40:0] port_word;
  logic        port_ready;
  logic        out_valid;
  logic [2:0]  index;
  logic        drop;
  logic        out_ready;

  bus_station #(
    .WIDTH(41),
    .FLAGS(1),
    .SKID(1'b1)
  ) u_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data({sym_tag, sym_data, sym_valid}),
    .in_ready(port_ready),
    .out_data(port_word),
    .out_ready(out_ready)
  );

  // the reset synchronizer asserts asynchronously, so no word is taken on the clearing edge
  assign sym_ready = port_ready & ~rst;

  // decode
  assign out_valid = port_word[0];
  assign bus_word = port_word[40:1];
  assign index = bus_word[34:32];
  assign drop = index[2] & index[1];

  always_comb begin
    for (int k = 0; k < NUM_SUBBANDS; k++)
      bus_valid[k] = out_valid & (index == 3'(k));
  end

  assign out_ready = drop | |(bus_valid & bus_ready);

  // subband index 6 or 7
  always_ff @(posedge clk) begin
    if (rst)
      bad_index <= 1'b0;
    else
      bad_index <= out_valid & drop;
  end

  // free flags
  logic [5:0] start_taken;
  logic [5:0] start_q;
  logic [5:0] free_q;
  logic [5:0] status_q;
  logic [5:0] holding;
  logic [4:0] hold [6];

  always_comb begin
    for (int k = 0; k < NUM_SUBBANDS; k++) begin
      start_taken[k] = sym_valid & port_ready & sym_tag[3] & (sym_tag[2:0] == 3'(k));
      holding[k] = start_q[k] | (hold[k] != 5'd0);
    end
  end

  // a flag stays clear for the round trip of the stations after a start word
  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= '0;
      start_q <= '0;
      free_q <= '0;
    end else begin
      status_q <= sts_free;
      start_q <= start_taken;
      for (int k = 0; k < NUM_SUBBANDS; k++) begin
        if (start_taken[k] || holding[k])
          free_q[k] <= 1'b0;
        else
          free_q[k] <= status_q[k];
      end
    end
  end

  // hold counts. A start taken at the port loads its count one edge later and
  // one lower, so that the gate's enable comes from registers.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(rst || |holding),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int k = 0; k < NUM_SUBBANDS; k++) begin
      if (rst)
        hold[k] <= '0;
      else if (start_q[k])
        hold[k] <= 5'(FREE_HOLD_CYCLES - 2);
      else if (hold[k] != 5'd0)
        hold[k] <= hold[k] - 5'd1;
      else
        hold[k] <= '0;
    end
  end

  assign sym_free = free_q & ~{6{rst}};

  // timing sync
  always_ff @(posedge clk) begin
    if (rst)
      sync_pulse <= 1'b0;
    else
      sync_pulse <= sym_sync;
  end

endmodule
