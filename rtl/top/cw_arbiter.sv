module cw_arbiter
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // synthesizer
  input  logic        synth_valid,
  input  logic [5:0]  synth_mask,
  input  logic [7:0]  synth_addr,
  input  logic [31:0] synth_data,
  output logic        synth_ready,

  // register forwards
  input  logic        fwd_valid,
  input  logic [5:0]  fwd_mask,
  input  logic [7:0]  fwd_addr,
  input  logic [31:0] fwd_data,
  output logic        fwd_ready,

  output logic [5:0]  cw_valid,
  output logic [7:0]  cw_addr,
  output logic [31:0] cw_data
);

  // one write every CW_SPACING cycles; the synthesizer wins a tie, the forward the next slot
  logic [1:0] gap;
  logic       fwd_turn;
  logic       open;

  assign open = gap == 2'd0;
  assign synth_ready = open & synth_valid & ~(fwd_valid & fwd_turn);
  assign fwd_ready = open & fwd_valid & ~synth_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      fwd_turn <= 1'b0;
      cw_valid <= '0;
    end else begin
      if (synth_ready)
        cw_valid <= synth_mask;
      else if (fwd_ready)
        cw_valid <= fwd_mask;
      else
        cw_valid <= '0;

      if (synth_ready || fwd_ready)
        gap <= 2'(CW_SPACING - 1);
      else if (gap != 2'd0)
        gap <= gap - 2'd1;

      if (synth_ready && fwd_valid)
        fwd_turn <= 1'b1;
      else if (fwd_ready)
        fwd_turn <= 1'b0;
    end
  end

  // write bus word, clocked in the slot that grants a write
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(rst || (open && (synth_valid || fwd_valid))),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (synth_ready) begin
      cw_addr <= synth_addr;
      cw_data <= synth_data;
    end else begin
      cw_addr <= fwd_addr;
      cw_data <= fwd_data;
    end
  end

endmodule
