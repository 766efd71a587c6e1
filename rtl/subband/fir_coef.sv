module fir_coef
  import txdfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [5:0]              addr,
  input  logic                    coef_accept,
  input  logic [255:0]            coef_data,
  input  logic                    prime,
  input  logic [3:0]              base,
  input  logic [2:0]              pair_count,
  input  logic                    bank_ok,
  output logic [FIR_PAIRS*16-1:0] coef
);

  localparam int P = FIR_PAIRS;

  // one queued word for the idle bank
  logic [255:0] queue;

  always_ff @(posedge clk) begin
    if (coef_accept)
      queue <= coef_data;
  end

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

  always_ff @(posedge clk) begin
    read_at_macro <= macro_out;
    read_at_array <= read_at_macro;
  end

  // current word
  logic [255:0] current;

  always_ff @(posedge clk) begin
    if (prime || {1'b0, base} + 5'(P) >= 5'd16)
      current <= read_at_array;
  end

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
