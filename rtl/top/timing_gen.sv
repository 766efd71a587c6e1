module timing_gen
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        sync,
  output logic        tim_strobe,
  output logic        tim_subframe,
  output logic        running,
  output logic [27:0] time_value
);

  // the port sampled sync four edges before sync_hub holds it
  localparam int SYNC_AGE = 4;

  logic [19:0] count;
  logic [7:0]  number;
  logic        sync_hub;

  // hub register, so the long band wire ends in a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_hub <= 1'b0;
    end else begin
      sync_hub <= sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
      number <= '0;
      tim_strobe <= 1'b0;
      tim_subframe <= 1'b0;
    end else begin
      tim_strobe <= 1'b0;
      if (!run) begin
        running <= 1'b0;
      end else if (sync_hub) begin
        running <= 1'b1;
        count <= 20'(SYNC_AGE);
        number <= '0;
        tim_strobe <= 1'b1;
        tim_subframe <= 1'b1;
      end else if (running) begin
        if (count == 20'(HALF_SUBFRAME_CYCLES - 1)) begin
          count <= '0;
          number <= number + 8'd1;
        end else begin
          count <= count + 20'd1;
        end
        if (count == 20'(SYNC_AGE - 1)) begin
          tim_strobe <= 1'b1;
          tim_subframe <= ~number[0];
        end
      end
    end
  end

  assign time_value = {number, count};

endmodule
