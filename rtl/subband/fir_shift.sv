module fir_shift #(
  parameter int OUTPUTS = 6,
  parameter int WIDTH = 32,
  parameter int SHIFT_BITS = 3
) (
  input  logic [(OUTPUTS + (1 << SHIFT_BITS) - 1) * WIDTH - 1:0] window,
  input  logic [SHIFT_BITS-1:0]                                 shift,
  output logic [OUTPUTS * WIDTH - 1:0]                          lanes
);

  // largest step first, each level keeping only the lanes that smaller steps can still reach
  for (genvar j = SHIFT_BITS - 1; j >= 0; j--) begin : g_level
    localparam int KEEP = OUTPUTS + (1 << j) - 1;
    logic [KEEP * WIDTH - 1:0] result;

    for (genvar i = 0; i < KEEP; i++) begin : g_lane
      if (j == SHIFT_BITS - 1) begin : g_first
        assign result[i * WIDTH +: WIDTH] = shift[j] ? window[(i + (1 << j)) * WIDTH +: WIDTH]
                                                     : window[i * WIDTH +: WIDTH];
      end else begin : g_next
        assign result[i * WIDTH +: WIDTH] = shift[j] ? g_level[j + 1].result[(i + (1 << j)) * WIDTH +: WIDTH]
                                                     : g_level[j + 1].result[i * WIDTH +: WIDTH];
      end
    end
  end

  assign lanes = g_level[0].result;

endmodule
