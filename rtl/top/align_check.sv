module align_check
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // common timing
  input  logic        run,
  input  logic        running,
  input  logic        restart,
  input  logic [19:0] count,

  // configuration
  input  logic [5:0]  mode_enable,
  input  logic [1:0]  mode_mu [6],
  input  logic [5:0]  mode_write,
  input  logic        fwd_valid,
  input  logic [5:0]  fwd_mask,
  input  logic [7:0]  fwd_addr,

  // hub input register
  input  logic [5:0]  mark,
  input  logic [5:0]  first,

  output logic [5:0]  align_error
);

  // T_OUT less the three summation stages behind the hub input register
  localparam logic [19:0] T_HUB = 20'd99310;

  // 60 kHz slots; slot 0 carries the 768 extra prefix cycles
  localparam logic [14:0] FIRST_SLOT_LAST = 15'd27071;
  localparam logic [14:0] SLOT_LAST = 15'd26303;

  // a MODE forward that leaves the buffer in cycle F reaches the enable of
  // partitions 0 and 3 in cycle F + 5, and their last first under the old mode
  // is in the hub input register in cycle F + 10; the count keeps the check off
  // through cycle F + 15
  localparam logic [3:0] MODE_SETTLE_CYCLES = 4'd15;

  // reference mark and slot starts, clocked with the common count; the slot
  // index is kept modulo 4, which is all that the spacings need
  logic        reference_clk;
  logic        mark_due;
  logic        reference;
  logic        slot_start;
  logic [14:0] slot_left;
  logic [1:0]  slot_index;

  clock_gate u_reference_gate (
    .clk(clk),
    .enable(rst || (run && (restart || running))),
    .test_enable(scan_en),
    .gated_clk(reference_clk)
  );

  assign mark_due = !restart && count == T_HUB - 20'd1;

  always_ff @(posedge reference_clk) begin
    if (rst) begin
      reference <= 1'b0;
      slot_start <= 1'b0;
      slot_left <= '0;
      slot_index <= '0;
    end else begin
      reference <= mark_due;
      slot_start <= mark_due || slot_left == '0;
      if (mark_due) begin
        slot_left <= FIRST_SLOT_LAST;
        slot_index <= '0;
      end else if (slot_left == '0) begin
        slot_left <= SLOT_LAST;
        slot_index <= slot_index + 2'd1;
      end else begin
        slot_left <= slot_left - 15'd1;
      end
    end
  end

  // settle count after a MODE forward, one a partition
  logic       settle_clk;
  logic [5:0] forward_waiting;
  logic [5:0] settling;
  logic [3:0] settle [6];

  always_comb begin
    for (int k = 0; k < NUM_SUBBANDS; k++) begin
      forward_waiting[k] = fwd_valid && fwd_mask[k] && fwd_addr == 8'h00;
      settling[k] = settle[k] != '0;
    end
  end

  clock_gate u_settle_gate (
    .clk(clk),
    .enable(rst || fwd_valid || |settling),
    .test_enable(scan_en),
    .gated_clk(settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    for (int k = 0; k < NUM_SUBBANDS; k++) begin
      if (rst)
        settle[k] <= '0;
      else if (forward_waiting[k])
        settle[k] <= MODE_SETTLE_CYCLES;
      else if (settling[k])
        settle[k] <= settle[k] - 4'd1;
    end
  end

  // slot starts of each partition's spacing; mu = 3 has none
  logic [5:0] on_grid;

  always_comb begin
    for (int k = 0; k < NUM_SUBBANDS; k++) begin
      case (mode_mu[k])
        2'd0: on_grid[k] = slot_start && slot_index == 2'd0;
        2'd1: on_grid[k] = slot_start && !slot_index[0];
        2'd2: on_grid[k] = slot_start;
        default: on_grid[k] = 1'b0;
      endcase
    end
  end

  // arming and error pulses; a reference mark that arms a check is checked
  logic       stopped;
  logic [5:0] disarm;
  logic [5:0] checking;
  logic [5:0] armed;

  assign stopped = !run || !running || restart;
  assign disarm = {6{stopped}} | ~mode_enable | mode_write | forward_waiting | settling;
  assign checking = ~disarm & (armed | {6{reference}});

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= '0;
      align_error <= '0;
    end else begin
      armed <= checking;
      align_error <= checking & ((mark ^ {6{reference}}) | (first & ~on_grid));
    end
  end

endmodule
