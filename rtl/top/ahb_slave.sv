module ahb_slave (
  input  logic        hclk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // request to the clk domain, held stable while req is high
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        alive,
  input  logic [31:0] rdata
);

  // acknowledge and clk-domain state
  logic ack_sync;
  logic alive_sync;

  sync_2ff u_ack_sync (
    .clk(hclk),
    .d(ack),
    .q(ack_sync)
  );

  sync_2ff u_alive_sync (
    .clk(hclk),
    .d(alive),
    .q(alive_sync)
  );

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  logic   ready_q;
  logic   start;
  logic   legal;

  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;

  always_ff @(posedge hclk) begin
    if (rst) begin
      req <= 1'b0;
      // an address phase sampled in reset is refused, the last reset edge
      // included, since the bus may start a transfer one edge after hresetn
      // rises
      if (start) begin
        ready_q <= 1'b0;
        ahb_hresp <= 1'b1;
        state <= ERROR1;
      end else begin
        ready_q <= 1'b1;
        ahb_hresp <= 1'b0;
        state <= IDLE;
      end
    end else begin
      case (state)
        WAIT: begin
          if (!alive_sync) begin
            req <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR1;
          end else if (req && ack_sync) begin
            req <= 1'b0;
            ready_q <= 1'b1;
            state <= IDLE;
          end else if (!req && !ack_sync) begin
            req <= 1'b1;
          end
        end
        ERROR1: begin
          ready_q <= 1'b1;
          state <= ERROR2;
        end
        default: begin
          if (start && legal && alive_sync) begin
            ready_q <= 1'b0;
            ahb_hresp <= 1'b0;
            state <= WAIT;
          end else if (start) begin
            ready_q <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR1;
          end else begin
            ahb_hresp <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // high from the assertion of hresetn, as the bus asks of every slave in reset
  assign ahb_hreadyout = ready_q | rst;

  // held request; no reset, so a request that reached the clk domain stays
  // readable. The gates are open through a reset, so each half keeps its load
  // condition.
  logic address_load;
  logic data_load;
  logic address_clk;
  logic data_clk;

  assign address_load = state != WAIT && start;
  assign data_load = state == WAIT && !req && !ack_sync;

  clock_gate u_address_gate (
    .clk(hclk),
    .enable(rst || address_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  clock_gate u_data_gate (
    .clk(hclk),
    .enable(rst || data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (address_load) begin
      req_addr <= ahb_haddr[11:2];
      req_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge data_clk) begin
    if (data_load)
      req_wdata <= ahb_hwdata;
  end

  // read data from the clk domain, stable while ack is high
  always_ff @(posedge hclk) begin
    if (state == WAIT && req && ack_sync)
      ahb_hrdata <= rdata;
  end

endmodule
