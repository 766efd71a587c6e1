module fir_bank
  import txdfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] rate,
  input  logic       run,
  input  logic       x_valid,
  input  logic       x_first,
  input  logic       x_play,
  input  logic       coef_we,
  input  logic [5:0] len0,
  input  logic [5:0] len1,
  input  logic       swap_req,
  input  logic       swap_cancel,
  output logic       bank,
  output logic       pending,
  output logic       bank_ok,
  output logic       coef_drop,
  output logic       coef_accept,
  output logic       start_bank,
  output logic [5:0] start_length
);

  // swap point
  logic take;

  assign take = pending && (!run || (x_valid && (x_first || !x_play)));
  assign start_bank = bank ^ take;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
      pending <= 1'b0;
      bank_ok <= 1'b0;
      coef_drop <= 1'b0;
    end else begin
      bank <= start_bank;
      pending <= ((pending && !take) || swap_req) && !swap_cancel;
      bank_ok <= bank_ok || take;
      coef_drop <= coef_we && pending;
    end
  end

  assign coef_accept = coef_we && !pending;

  // length of the bank in use, clamped to the array and to the history
  logic [5:0] selected;
  logic [7:0] limit;

  assign selected = start_bank ? len1 : len0;
  assign limit = 8'(3 * FIR_PAIRS) << rate;

  always_comb begin
    start_length = selected;
    if (start_length > 6'd32)
      start_length = 6'd32;
    if ({2'b00, start_length} > limit)
      start_length = limit[5:0];
  end

endmodule
