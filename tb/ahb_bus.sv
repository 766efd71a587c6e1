`timescale 1ns/1ps

module ahb_bus (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        checks,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        slave_hreadyout,
  input  logic        slave_hresp,
  input  logic [31:0] slave_hrdata,
  output logic        hready,
  output logic        hresp,
  output logic [31:0] hrdata
);

  localparam realtime SETTLE_DELAY = 0.001;
  localparam int OTHER_WAIT_LIMIT = 3;

  // owner of the data phase, as the interconnect's multiplexer register holds it
  typedef enum logic [1:0] {
    NONE,
    SLAVE,
    OTHER
  } owner_t;

  owner_t      owner = NONE;
  owner_t      owner_at_reset = NONE;
  int          other_waits = 0;
  int unsigned random_state = 32'h2545_F491;
  int          failures = 0;
  int          other_transfers = 0;
  int          other_wait_cycles = 0;
  logic        reset_reported = 1'b0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (seed * 32'h0001_0001 + 3);
  end

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL: ahb bus: %s at %0t", text, $time);
  endfunction

  // a NONSEQ with hsel low addresses another slave, which answers OKAY after up to three
  // wait states; the default slave owns every other data phase and drives HREADY high
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      owner_at_reset <= owner;
      owner <= NONE;
      other_waits <= 0;
    end else if (hready) begin
      if (htrans[1] && hsel) begin
        owner <= SLAVE;
      end else if (htrans[1]) begin
        owner <= OTHER;
        other_waits <= random_below(OTHER_WAIT_LIMIT + 1);
        other_transfers++;
      end else begin
        owner <= NONE;
      end
    end else if (owner == OTHER && other_waits > 0) begin
      other_waits <= other_waits - 1;
      other_wait_cycles++;
    end
  end

  always @* begin
    case (owner)
      SLAVE: begin
        hready = slave_hreadyout;
        hresp = slave_hresp;
        hrdata = slave_hrdata;
      end
      OTHER: begin
        hready = other_waits == 0;
        hresp = 1'b0;
        hrdata = 32'h0;
      end
      default: begin
        hready = 1'b1;
        hresp = 1'b0;
        hrdata = 32'h0;
      end
    endcase
  end

  // the slave's HREADYOUT is high from the assertion of hresetn, checked at both hclk edges and
  // wherever it changes; each look waits 1 ps, since hresetn reaches the output through the
  // reset synchronizer's flops a delta after its own edge
  always @(negedge hresetn or posedge hclk or negedge hclk or slave_hreadyout) begin
    string phase;
    #(SETTLE_DELAY);
    if (hresetn) begin
      reset_reported = 1'b0;
    end else if (checks && slave_hreadyout !== 1'b1 && !reset_reported) begin
      phase = "with no data phase of its own";
      if (owner_at_reset == SLAVE)
        phase = "in its data phase";
      fail($sformatf("slave hreadyout %b while hresetn is low, asserted %s", slave_hreadyout, phase));
      reset_reported = 1'b1;
    end
  end

  // outside its own data phases the slave is ready with OKAY, also in the cycles after hresetn
  always @(posedge hclk) begin
    if (checks && hresetn && owner != SLAVE && (slave_hreadyout !== 1'b1 || slave_hresp !== 1'b0))
      fail($sformatf("slave hreadyout %b hresp %b with no data phase of its own", slave_hreadyout, slave_hresp));
  end

endmodule
