module timing_gen
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        sync,
  output logic        tim_strobe,
  output logic        tim_subframe,
  output logic        running,
  output logic        restart,
  output logic [27:0] time_value
);

  // the port sampled sync four edges before sync_hub holds it
  localparam int SYNC_AGE = 4;

  logic [19:0] count;
  logic        count_end;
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
      tim_strobe <= 1'b0;
      tim_subframe <= 1'b0;
    end else begin
      tim_strobe <= 1'b0;
      if (!run) begin
        running <= 1'b0;
      end else if (sync_hub) begin
        running <= 1'b1;
        tim_strobe <= 1'b1;
        tim_subframe <= 1'b1;
      end else if (running) begin
        if (count == 20'(SYNC_AGE - 1)) begin
          tim_strobe <= 1'b1;
          tim_subframe <= ~number[0];
        end
      end
    end
  end

  // count, clocked while it runs or restarts
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(rst || (run && (sync_hub || running))),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // count_end is set exactly while count holds its last value
  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
      count_end <= 1'b0;
    end else if (sync_hub) begin
      count <= 20'(SYNC_AGE);
      count_end <= 1'b0;
    end else if (count_end) begin
      count <= '0;
      count_end <= 1'b0;
    end else begin
      count <= count + 20'd1;
      count_end <= count == 20'(HALF_SUBFRAME_CYCLES - 2);
    end
  end

  // half-subframe number, clocked at a restart and at the end of each count
  logic number_clk;

  clock_gate u_number_gate (
    .clk(clk),
    .enable(rst || (run && (sync_hub || (running && count_end)))),
    .test_enable(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (rst || sync_hub)
      number <= '0;
    else
      number <= number + 8'd1;
  end

  assign time_value = {number, count};
  assign restart = sync_hub;

endmodule
