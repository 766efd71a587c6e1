module fir_history
  import txdfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      run,
  input  logic                      x_valid,
  input  logic [2:0]                x_lane,
  input  logic [15:0]               x_i,
  input  logic [15:0]               x_q,
  input  logic                      newer_ce,
  input  logic                      newer_we,
  input  logic [5:0]                newer_addr,
  input  logic                      older_ce,
  input  logic                      older_we,
  input  logic [5:0]                older_addr,
  input  logic                      boundary_load,
  input  logic                      prime,
  input  logic [2:0]                near_base,
  input  logic [3:0]                far_base,
  output logic [FIR_PAIRS*32-1:0]   near_sample,
  output logic [FIR_PAIRS*32-1:0]   far_sample
);

  localparam int P = FIR_PAIRS;

  // assembly word, held at zero while run is low to clear the history
  logic [255:0] assembly;
  logic [31:0]  sample;

  assign sample = {x_i, x_q} & {32{run}};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      if (!run || (x_valid && x_lane == 3'(lane)))
        assembly[32 * lane +: 32] <= sample;
  end

  // macros and their read registers
  logic [255:0] newer_out;
  logic [255:0] older_out;
  logic [255:0] newer_read;
  logic [255:0] older_read;
  logic [255:0] boundary;

  sram_64x256 u_newer (
    .clk(clk),
    .ce(newer_ce),
    .we(newer_we),
    .addr(newer_addr),
    .wdata(assembly),
    .rdata(newer_out)
  );

  sram_64x256 u_older (
    .clk(clk),
    .ce(older_ce),
    .we(older_we),
    .addr(older_addr),
    .wdata(boundary),
    .rdata(older_out)
  );

  always_ff @(posedge clk) begin
    newer_read <= newer_out;
    older_read <= older_out;
  end

  // the word both streams start from, also the word that moves to the older macro
  always_ff @(posedge clk) begin
    if (boundary_load)
      boundary <= newer_read;
  end

  // current words
  logic [255:0] near_current;
  logic [255:0] far_current;

  always_ff @(posedge clk) begin
    if (prime)
      near_current <= boundary;
    else if ({1'b0, near_base} + 4'(P) >= 4'd8)
      near_current <= newer_read;
    if (prime)
      far_current <= boundary;
    else if ({1'b0, far_base} + 5'(P) >= 5'd8)
      far_current <= older_read;
  end

  // near samples run up through the words, far samples down
  logic [15:0][31:0] near_window;
  logic [15:0][31:0] far_window;

  for (genvar i = 0; i < 8; i++) begin : g_window
    assign near_window[i] = near_current[32 * i +: 32];
    assign near_window[i + 8] = newer_read[32 * i +: 32];
    assign far_window[i] = far_current[32 * (7 - i) +: 32];
    assign far_window[i + 8] = older_read[32 * (7 - i) +: 32];
  end

  logic [FIR_PAIRS*32-1:0] far_shifted;

  fir_shift #(
    .OUTPUTS(P),
    .WIDTH(32),
    .SHIFT_BITS(3)
  ) u_near_shift (
    .window(near_window[P + 6:0]),
    .shift(near_base),
    .lanes(near_sample)
  );

  fir_shift #(
    .OUTPUTS(P),
    .WIDTH(32),
    .SHIFT_BITS(3)
  ) u_far_shift (
    .window(far_window[P + 6:0]),
    .shift(far_base[2:0]),
    .lanes(far_shifted)
  );

  for (genvar p = 0; p < P; p++) begin : g_far
    assign far_sample[32 * p +: 32] = far_base[3] ? far_window[p + 8] : far_shifted[32 * p +: 32];
  end

endmodule
