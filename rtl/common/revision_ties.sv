module revision_ties #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // each bit holds both tie cells and connects one, so that a change of one
  // via or wire in the layout sets it
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
