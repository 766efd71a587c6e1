module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // both stages are set at once by the raw reset and release two edges after
  // it rises; there is no scan bypass, because rst_n_in is a primary input and
  // controls the output directly in test as well
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign rst = stage2;

endmodule
