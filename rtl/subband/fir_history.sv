module fir_history
  import txdfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      run,
  input  logic                      clearing,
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
  input  logic                      near_move,
  input  logic                      far_move,
  input  logic [2:0]                near_base,
  input  logic [3:0]                far_base,
  output logic [FIR_PAIRS*32-1:0]   near_sample,
  output logic [FIR_PAIRS*32-1:0]   far_sample
);

  localparam int P = FIR_PAIRS;

  // assembly word, zeroed by the history clear; sample is zero while run is low, so a
  // lane loaded after the clear keeps the word at zero
  logic [255:0] assembly;
  logic [31:0]  sample;

  assign sample = {x_i, x_q} & {32{run}};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        assembly_clk;
    logic [31:0] assembly_lane;

    clock_gate u_assembly_gate (
      .clk(clk),
      .enable(rst || clearing || (x_valid && x_lane == 3'(lane))),
      .test_enable(scan_en),
      .gated_clk(assembly_clk)
    );

    always_ff @(posedge assembly_clk)
      assembly_lane <= sample;

    assign assembly[32 * lane +: 32] = assembly_lane;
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

  // a read register loads only in the cycle after its macro was read
  logic newer_arrive;
  logic older_arrive;
  logic newer_read_clk;
  logic older_read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      newer_arrive <= 1'b0;
      older_arrive <= 1'b0;
    end else begin
      newer_arrive <= newer_ce && !newer_we;
      older_arrive <= older_ce && !older_we;
    end
  end

  clock_gate u_newer_read_gate (
    .clk(clk),
    .enable(rst || newer_arrive),
    .test_enable(scan_en),
    .gated_clk(newer_read_clk)
  );

  always_ff @(posedge newer_read_clk)
    newer_read <= newer_out;

  clock_gate u_older_read_gate (
    .clk(clk),
    .enable(rst || older_arrive),
    .test_enable(scan_en),
    .gated_clk(older_read_clk)
  );

  always_ff @(posedge older_read_clk)
    older_read <= older_out;

  // the word both streams start from, also the word that moves to the older macro
  logic boundary_clk;

  clock_gate u_boundary_gate (
    .clk(clk),
    .enable(rst || boundary_load),
    .test_enable(scan_en),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk)
    boundary <= newer_read;

  // current words, loaded from the boundary word before the first tap cycle and
  // from the read registers in the tap cycles that move into the next word
  logic [255:0] near_current;
  logic [255:0] far_current;
  logic         near_current_clk;
  logic         far_current_clk;

  clock_gate u_near_current_gate (
    .clk(clk),
    .enable(rst || prime || near_move),
    .test_enable(scan_en),
    .gated_clk(near_current_clk)
  );

  always_ff @(posedge near_current_clk)
    near_current <= prime ? boundary : newer_read;

  clock_gate u_far_current_gate (
    .clk(clk),
    .enable(rst || prime || far_move),
    .test_enable(scan_en),
    .gated_clk(far_current_clk)
  );

  always_ff @(posedge far_current_clk)
    far_current <= prime ? boundary : older_read;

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
