`timescale 1ns/1ps

module power_window (
  input logic clk,
  input logic sym_sync,
  input logic smp_valid
);

  int      first_sample = -1;
  int      last_sample = -1;
  logic    armed = 1'b0;
  int      samples = 0;
  longint  edges = 0;
  realtime previous_edge = 0.0;
  realtime from_ns = -1.0;
  realtime to_ns = -1.0;
  longint  from_edge = -1;
  longint  to_edge = -1;

  initial begin
    void'($value$plusargs("power_first=%d", first_sample));
    void'($value$plusargs("power_last=%d", last_sample));
  end

  // smp_valid read here still holds the value of the edge before, so each sample is dated
  // by the edge that loaded it into the output register
  always @(posedge clk) begin
    if (armed && smp_valid === 1'b1) begin
      if (samples == first_sample) begin
        from_ns = previous_edge;
        from_edge = edges - 1;
      end
      if (samples == last_sample) begin
        to_ns = previous_edge;
        to_edge = edges - 1;
      end
      samples++;
    end
    if (!armed && sym_sync === 1'b1)
      armed = 1'b1;
    previous_edge = $realtime;
    edges++;
  end

  final begin
    if (first_sample < 0 || last_sample < first_sample)
      $display("POWER WINDOW FAIL: no sample range given");
    else if (from_edge < 0 || to_edge < 0)
      $display("POWER WINDOW FAIL: %0d samples seen, samples %0d to %0d not both reached",
               samples, first_sample, last_sample);
    else
      $display("POWER WINDOW samples %0d to %0d edges %0d to %0d from_ns %.3f to_ns %.3f",
               first_sample, last_sample, from_edge, to_edge, from_ns, to_ns);
  end

endmodule

bind txdfe power_window u_power_window (
  .clk      (clk),
  .sym_sync (sym_sync),
  .smp_valid(smp_valid)
);
