`timescale 1ns/1ps

module cell_model_tb;
  // the cells under test, each on its own clock_side, data_side and response word
  `include "cells.svh"

  logic [47:0] vectors [VECTORS];
  bit          reported [CELLS];

  // a step that changes clock and data applies the clock first and the data
  // after it in the same time step, as a flip-flop's output changes
  int          data_number;
  logic [15:0] data_value;
  event        apply;

  always @(apply)
    data_side[data_number] <= data_value;

  initial begin
    string       path;
    logic [47:0] vector;
    int          number;
    logic [7:0]  expected;
    logic [7:0]  known;
    logic [7:0]  result;
    int          errors;
    int          cells_failed;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "CELL MODELS FAIL: no +vectors file");
    $readmemh(path, vectors);
    if (vectors[VECTORS - 1] !== '1) $fatal(1, "CELL MODELS FAIL: %s does not hold %0d vectors", path, VECTORS);
    for (int index = 0; index < CELLS; index++) begin
      clock_side[index] = '0;
      data_side[index] = '0;
    end
    #1;

    for (int index = 0; index < VECTORS - 1; index++) begin
      vector = vectors[index];
      if ($isunknown(vector)) $fatal(1, "CELL MODELS FAIL: vector %0d can't be read", index);
      number = int'(vector[47:36]);
      expected = vector[15:8];
      known = vector[7:0];

      clock_side[number] = vector[31:16];
      data_number = number;
      data_value = vector[31:16];
      ->apply;
      #1;

      result = response[number];
      if (((result ^ expected) & known) !== 8'h00) begin
        if (!reported[number]) begin
          $display("difference at vector %0d: cell_%0d gives %b, expected %b, known %b", index, number, result,
                   expected, known);
          reported[number] = 1'b1;
          cells_failed++;
        end
        errors++;
      end
    end

    if (errors > 0)
      $display("CELL MODELS FAIL: %0d of %0d vectors differ from the Liberty, in %0d of %0d cells", errors,
               VECTORS - 1, cells_failed, CELLS);
    else
      $display("CELL MODELS PASS: %0d vectors on %0d cells", VECTORS - 1, CELLS);
    $finish;
  end
endmodule
