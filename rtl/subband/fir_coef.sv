module fir_coef
  import txdfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    ce,
  input  logic                    we,
  input  logic [5:0]              addr,
  input  logic                    coef_accept,
  input  logic [255:0]            coef_data,
  input  logic                    prime,
  input  logic                    move,
  input  logic [3:0]              base,
  input  logic [2:0]              pair_count,
  input  logic                    bank_ok,
  output logic [FIR_PAIRS*16-1:0] coef
);

  localparam int P = FIR_PAIRS;

  // one queued word for the idle bank
  logic [255:0] queue;
  logic         queue_clk;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(rst || coef_accept),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk)
    queue <= coef_data;

  // the macro sits at the far end of the north edge, so its read data takes two registers
  logic [255:0] macro_out;
  logic [255:0] read_at_macro;
  logic [255:0] read_at_array;

  sram_64x256 u_coef (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(queue),
    .rdata(macro_out)
  );

  // each register loads as a read word passes it
  logic [1:0] arrive;
  logic       read_at_macro_clk;
  logic       read_at_array_clk;

  always_ff @(posedge clk) begin
    if (rst)
      arrive <= '0;
    else
      arrive <= {arrive[0], ce && !we};
  end

  clock_gate u_read_at_macro_gate (
    .clk(clk),
    .enable(rst || arrive[0]),
    .test_enable(scan_en),
    .gated_clk(read_at_macro_clk)
  );

  always_ff @(posedge read_at_macro_clk)
    read_at_macro <= macro_out;

  clock_gate u_read_at_array_gate (
    .clk(clk),
    .enable(rst || arrive[1]),
    .test_enable(scan_en),
    .gated_clk(read_at_array_clk)
  );

  always_ff @(posedge read_at_array_clk)
    read_at_array <= read_at_macro;

  // current word, loaded with word 0 before the first tap cycle and in the tap
  // cycles that move into the next word
  logic [255:0] current;
  logic         current_clk;

  clock_gate u_current_gate (
    .clk(clk),
    .enable(rst || prime || move),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk)
    current <= read_at_array;

  // selection
  logic [511:0]            window;
  logic [FIR_PAIRS*16-1:0] selected;

  assign window = {read_at_array, current};

  fir_shift #(
    .OUTPUTS(P),
    .WIDTH(16),
    .SHIFT_BITS(4)
  ) u_shift (
    .window(window[(P + 15) * 16 - 1:0]),
    .shift(base),
    .lanes(selected)
  );

  // pairs past the filter length, and every pair before the first swap, multiply by zero
  for (genvar p = 0; p < P; p++) begin : g_mask
    assign coef[16 * p +: 16] = selected[16 * p +: 16] & {16{bank_ok && pair_count > 3'(p)}};
  end

endmodule
