module icg_model_tb;
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire  gated_clk;

  ICGx1_ASAP7_75t_R dut (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

  initial begin
    string path;
    int    file;
    int    clock_value, enable_value, test_value, expected;
    int    step;
    int    errors;

    if (!$value$plusargs("steps=%s", path)) $fatal(1, "ICG MODEL FAIL: no +steps file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "ICG MODEL FAIL: can't read %s", path);

    // enables change after the clock, as they do from a flip-flop
    while ($fscanf(file, "%d %d %d %d", clock_value, enable_value, test_value, expected) == 4) begin
      clk = clock_value[0];
      enable <= enable_value[0];
      test_enable <= test_value[0];
      #1;
      if (gated_clk !== expected[0]) begin
        if (errors < 8)
          $display("step %0d: CLK %0d ENA %0d SE %0d gives GCLK %b, the cell %0d",
                   step, clock_value, enable_value, test_value, gated_clk, expected);
        errors++;
      end
      step++;
    end
    $fclose(file);

    if (step == 0) $fatal(1, "ICG MODEL FAIL: %s holds no steps", path);
    if (errors > 0) $fatal(1, "ICG MODEL FAIL: %0d of %0d steps differ from the cell", errors, step);
    $display("ICG MODEL PASS: %0d steps", step);
    $finish;
  end
endmodule
