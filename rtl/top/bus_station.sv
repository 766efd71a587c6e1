module bus_station #(
  parameter int WIDTH = 2,
  parameter int FLAGS = 1,
  parameter bit SKID = 1'b0,
  parameter int VALIDS = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  input  logic [FLAGS-1:0] out_ready
);

  // bits FLAGS-1:0 are valids or strobes and reset low; the rest is payload
  localparam int DATA = WIDTH - FLAGS;

  // with VALIDS set, the payload is clocked only while one of the low VALIDS
  // flags offers a word, and otherwise keeps the last one
  if (!SKID) begin : g_plain

    logic [FLAGS-1:0] flag_q;

    always_ff @(posedge clk) begin
      if (rst)
        flag_q <= '0;
      else
        flag_q <= in_data[FLAGS-1:0];
    end

    assign out_data[FLAGS-1:0] = flag_q;
    assign in_ready = 1'b1;

    if (DATA > 0) begin : g_data
      logic            data_clk;
      logic [DATA-1:0] data_q;

      if (VALIDS > 0) begin : g_gate
        clock_gate u_data_gate (
          .clk(clk),
          .enable(rst || |in_data[VALIDS-1:0]),
          .test_enable(scan_en),
          .gated_clk(data_clk)
        );
      end else begin : g_free
        assign data_clk = clk;
      end

      always_ff @(posedge data_clk) begin
        data_q <= in_data[WIDTH-1:FLAGS];
      end

      assign out_data[WIDTH-1:FLAGS] = data_q;
    end

  end else begin : g_skid

    // one word a cycle with a registered ready; at most one valid is set
    logic [FLAGS-1:0] main_flag;
    logic [FLAGS-1:0] skid_flag;
    logic [DATA-1:0]  main_data;
    logic [DATA-1:0]  skid_data;
    logic             skid_full;
    logic             ready_q;
    logic             fire;
    logic             main_open;
    logic             take;
    logic             skid_next;

    assign fire = |(main_flag & out_ready);
    assign main_open = ~|main_flag | fire;
    assign take = ready_q & |in_data[FLAGS-1:0];
    assign skid_next = skid_full ? ~main_open : take & ~main_open;

    always_ff @(posedge clk) begin
      if (rst) begin
        main_flag <= '0;
        skid_full <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        if (skid_full) begin
          if (main_open)
            main_flag <= skid_flag;
        end else if (take) begin
          if (main_open)
            main_flag <= in_data[FLAGS-1:0];
        end else if (fire) begin
          main_flag <= '0;
        end
        skid_full <= skid_next;
        ready_q <= ~skid_next;
      end
    end

    // payload, clocked while a word is offered or waits in the skid register.
    // Out of reset ready_q is the complement of skid_full, so this covers every
    // load. The main register holds its word until its partition is ready, so
    // its multiplexer stays.
    logic payload_clk;

    if (VALIDS > 0) begin : g_gate
      clock_gate u_payload_gate (
        .clk(clk),
        .enable(rst || skid_full || |in_data[VALIDS-1:0]),
        .test_enable(scan_en),
        .gated_clk(payload_clk)
      );
    end else begin : g_free
      assign payload_clk = clk;
    end

    always_ff @(posedge payload_clk) begin
      if (skid_full) begin
        if (main_open)
          main_data <= skid_data;
      end else if (take) begin
        if (main_open) begin
          main_data <= in_data[WIDTH-1:FLAGS];
        end else begin
          skid_data <= in_data[WIDTH-1:FLAGS];
          skid_flag <= in_data[FLAGS-1:0];
        end
      end
    end

    assign out_data = {main_data, main_flag};
    assign in_ready = ready_q;

  end

endmodule
