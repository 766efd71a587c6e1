`timescale 1ns/1ps

module txdfe_xprop_tb;

  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int RUN_CLK_CYCLES = 3000;
  localparam int WAIT_LIMIT = 256;
  localparam logic [31:0] ID_VALUE = 32'h7D5E0605;
  localparam realtime DRIVE_DELAY = 0.001;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [31:0] sym_data = '0;
  logic [7:0]  sym_tag = '0;
  logic [5:0]  sym_free;
  logic        sym_sync = 1'b0;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_mark;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  txdfe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .sym_tag      (sym_tag),
    .sym_free     (sym_free),
    .sym_sync     (sym_sync),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_mark     (smp_mark),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bus: HREADY is the HREADYOUT of the slave that owns the data phase, the default slave's
  // high one when none does; a NONSEQ with ahb_hsel low goes to another slave, which adds
  // OTHER_WAITS wait states
  localparam int OTHER_WAITS = 2;

  typedef enum logic [1:0] {
    NONE,
    SLAVE,
    OTHER
  } owner_t;

  owner_t owner = NONE;
  int     other_waits = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      owner <= NONE;
    end else if (ahb_hready) begin
      if (ahb_htrans[1] && ahb_hsel) begin
        owner <= SLAVE;
      end else if (ahb_htrans[1]) begin
        owner <= OTHER;
        other_waits <= OTHER_WAITS;
      end else begin
        owner <= NONE;
      end
    end else if (owner == OTHER) begin
      other_waits <= other_waits - 1;
    end
  end

  assign ahb_hready = owner == SLAVE ? ahb_hreadyout : owner == OTHER ? other_waits == 0 : 1'b1;

  // clocks at their functional periods, hclk slightly off 2 ns so the phase walks
  always #0.339 clk = ~clk;

  initial begin
    #0.25;
    forever #1.001 hclk = ~hclk;
  end

  // each domain is watched from the end of its first reset on
  logic clk_known = 1'b0;
  logic hclk_known = 1'b0;
  int   failures = 0;
  int   clk_checks = 0;
  int   hclk_checks = 0;
  string test = "both";

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20)
      $error("XPROP FAIL: %s at %0t", text, $realtime);
  endfunction

  always @(negedge clk) begin
    if (!rst_n && (sym_ready !== 1'b0 || sym_free !== '0))
      fail($sformatf("sym_ready %b, sym_free %b while rst_n is low", sym_ready, sym_free));
    if (clk_known) begin
      clk_checks++;
      if ($isunknown({sym_ready, sym_free, smp_valid, smp_mark}))
        fail($sformatf("sym_ready %b, sym_free %b, smp_valid %b, smp_mark %b", sym_ready, sym_free, smp_valid, smp_mark));
      if (smp_valid === 1'b1 && $isunknown({smp_i, smp_q}))
        fail($sformatf("smp_i %h, smp_q %h with smp_valid", smp_i, smp_q));
    end
  end

  always @(negedge hclk) begin
    if (hclk_known) begin
      hclk_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (hresetn === 1'b0 && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout %b while hresetn is low", ahb_hreadyout));
  end

  // resets at their minimum lengths, asserted between clock edges
  task automatic reset_clk();
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    clk_known = 1'b1;
  endtask

  // the read in the first cycle after the release is sampled in the slave's own reset and
  // must be refused
  task automatic reset_hclk();
    logic [31:0] data;
    logic        error;
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    hclk_known = 1'b1;
    read(12'h000, data, error, 1'b0);
    if (error !== 1'b1)
      fail($sformatf("read in the first hclk cycle after hresetn ended with hresp %b", error));
  endtask

  // one single read, optionally behind a transfer to another slave; hrdata counts only in an
  // OKAY data phase
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic error,
                      input logic behind_other);
    int waits = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      if (++waits > WAIT_LIMIT) begin
        fail("bus never ready for an address phase");
        return;
      end
      @(posedge hclk);
    end
    if (behind_other) begin
      ahb_hsel <= #DRIVE_DELAY 1'b0;
      ahb_haddr <= #DRIVE_DELAY 12'h800;
      ahb_htrans <= #DRIVE_DELAY 2'b10;
      @(posedge hclk);
    end
    ahb_hsel <= #DRIVE_DELAY 1'b1;
    ahb_haddr <= #DRIVE_DELAY addr;
    ahb_htrans <= #DRIVE_DELAY 2'b10;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) @(posedge hclk);
    ahb_hsel <= #DRIVE_DELAY 1'b0;
    ahb_htrans <= #DRIVE_DELAY 2'b00;
    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > WAIT_LIMIT) begin
        fail("read never completed");
        return;
      end
    end while (ahb_hready !== 1'b1);
    error = ahb_hresp;
    data = ahb_hrdata;
    if (!error && $isunknown(data))
      fail($sformatf("hrdata %h in an OKAY read of %h", data, addr));
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    void'($value$plusargs("test=%s", test));

    // power comes up with every register and memory unknown
    #5;
    case (test)
      "both": begin
        fork
          reset_clk();
          reset_hclk();
        join
      end
      "clk_first": begin
        reset_clk();
        repeat (200) @(posedge clk);
        reset_hclk();
      end
      "hclk_first": begin
        reset_hclk();
        repeat (100) @(posedge hclk);
        reset_clk();
      end
      default: $fatal(1, "XPROP FAIL: unknown test %s", test);
    endcase

    // a read while the twiddle table is broadcast, and one after
    repeat (100) @(posedge clk);
    read(12'h000, data, error, 1'b1);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID reads %h (error %b)", data, error));
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    read(12'h008, data, error, 1'b1);
    if (error)
      fail("STATUS read ended with ERROR");

    if (failures == 0 && clk_checks > RUN_CLK_CYCLES && hclk_checks > 0)
      $display("XPROP PASS: %s, %0d clk and %0d hclk cycles checked", test, clk_checks, hclk_checks);
    else
      $error("XPROP FAIL: %s, %0d failures, %0d clk and %0d hclk cycles checked", test, failures, clk_checks, hclk_checks);
    $finish;
  end

endmodule
