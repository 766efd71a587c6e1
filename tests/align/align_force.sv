`timescale 1ns/1ps

// a second top beside txdfe_tb: it forces one partition's smp_first or smp_mark at the
// partition's output port, for +test=force_first, +test=force_mark and +test=mode_force
module align_force;

  wire [5:0] valid = {txdfe_tb.dut.u_subband5.smp_valid, txdfe_tb.dut.u_subband4.smp_valid,
                      txdfe_tb.dut.u_subband3.smp_valid, txdfe_tb.dut.u_subband2.smp_valid,
                      txdfe_tb.dut.u_subband1.smp_valid, txdfe_tb.dut.u_subband0.smp_valid};
  wire [5:0] mark = {txdfe_tb.dut.u_subband5.smp_mark, txdfe_tb.dut.u_subband4.smp_mark,
                     txdfe_tb.dut.u_subband3.smp_mark, txdfe_tb.dut.u_subband2.smp_mark,
                     txdfe_tb.dut.u_subband1.smp_mark, txdfe_tb.dut.u_subband0.smp_mark};
  wire [5:0] first = {txdfe_tb.dut.u_subband5.smp_first, txdfe_tb.dut.u_subband4.smp_first,
                      txdfe_tb.dut.u_subband3.smp_first, txdfe_tb.dut.u_subband2.smp_first,
                      txdfe_tb.dut.u_subband1.smp_first, txdfe_tb.dut.u_subband0.smp_first};

  // force targets must be named in full
  task automatic force_mark(input int k, input logic value);
    case (k)
      0: if (value) force txdfe_tb.dut.u_subband0.smp_mark = 1'b1; else force txdfe_tb.dut.u_subband0.smp_mark = 1'b0;
      1: if (value) force txdfe_tb.dut.u_subband1.smp_mark = 1'b1; else force txdfe_tb.dut.u_subband1.smp_mark = 1'b0;
      2: if (value) force txdfe_tb.dut.u_subband2.smp_mark = 1'b1; else force txdfe_tb.dut.u_subband2.smp_mark = 1'b0;
      3: if (value) force txdfe_tb.dut.u_subband3.smp_mark = 1'b1; else force txdfe_tb.dut.u_subband3.smp_mark = 1'b0;
      4: if (value) force txdfe_tb.dut.u_subband4.smp_mark = 1'b1; else force txdfe_tb.dut.u_subband4.smp_mark = 1'b0;
      default: if (value) force txdfe_tb.dut.u_subband5.smp_mark = 1'b1; else force txdfe_tb.dut.u_subband5.smp_mark = 1'b0;
    endcase
  endtask

  task automatic release_mark(input int k);
    case (k)
      0: release txdfe_tb.dut.u_subband0.smp_mark;
      1: release txdfe_tb.dut.u_subband1.smp_mark;
      2: release txdfe_tb.dut.u_subband2.smp_mark;
      3: release txdfe_tb.dut.u_subband3.smp_mark;
      4: release txdfe_tb.dut.u_subband4.smp_mark;
      default: release txdfe_tb.dut.u_subband5.smp_mark;
    endcase
  endtask

  task automatic force_first(input int k, input logic value);
    case (k)
      0: if (value) force txdfe_tb.dut.u_subband0.smp_first = 1'b1; else force txdfe_tb.dut.u_subband0.smp_first = 1'b0;
      1: if (value) force txdfe_tb.dut.u_subband1.smp_first = 1'b1; else force txdfe_tb.dut.u_subband1.smp_first = 1'b0;
      2: if (value) force txdfe_tb.dut.u_subband2.smp_first = 1'b1; else force txdfe_tb.dut.u_subband2.smp_first = 1'b0;
      3: if (value) force txdfe_tb.dut.u_subband3.smp_first = 1'b1; else force txdfe_tb.dut.u_subband3.smp_first = 1'b0;
      4: if (value) force txdfe_tb.dut.u_subband4.smp_first = 1'b1; else force txdfe_tb.dut.u_subband4.smp_first = 1'b0;
      default: if (value) force txdfe_tb.dut.u_subband5.smp_first = 1'b1; else force txdfe_tb.dut.u_subband5.smp_first = 1'b0;
    endcase
  endtask

  task automatic release_first(input int k);
    case (k)
      0: release txdfe_tb.dut.u_subband0.smp_first;
      1: release txdfe_tb.dut.u_subband1.smp_first;
      2: release txdfe_tb.dut.u_subband2.smp_first;
      3: release txdfe_tb.dut.u_subband3.smp_first;
      4: release txdfe_tb.dut.u_subband4.smp_first;
      default: release txdfe_tb.dut.u_subband5.smp_first;
    endcase
  endtask

  // The flags are registers loaded on the rising edge and read by the first station on the
  // next, so each force starts and ends at a falling edge. A released flag keeps its forced
  // value until the partition loads it again, so it is released only where that value is 0.
  task automatic move_mark(input int k);
    force_mark(k, 1'b0);
    repeat (3)
      @(negedge txdfe_tb.clk);
    if (valid[k] !== 1'b1)
      $display("BENCH FAIL: align_force: partition %0d has no sample 3 cycles after its mark", k);
    force_mark(k, 1'b1);
    @(negedge txdfe_tb.clk);
    force_mark(k, 1'b0);
    @(negedge txdfe_tb.clk);
    release_mark(k);
  endtask

  task automatic add_first(input int k, input int sample);
    repeat (3 * sample)
      @(negedge txdfe_tb.clk);
    if (valid[k] !== 1'b1 || first[k] !== 1'b0)
      $display("BENCH FAIL: align_force: partition %0d sample %0d has valid %b and smp_first %b", k, sample,
               valid[k], first[k]);
    force_first(k, 1'b1);
    @(negedge txdfe_tb.clk);
    force_first(k, 1'b0);
    @(negedge txdfe_tb.clk);
    release_first(k);
  endtask

  // the write bus at the partitions' cw_ pins, which keep their names in the routed top since
  // the partitions are hard macros
  wire [5:0] write_valid = {txdfe_tb.dut.u_subband5.cw_valid, txdfe_tb.dut.u_subband4.cw_valid,
                            txdfe_tb.dut.u_subband3.cw_valid, txdfe_tb.dut.u_subband2.cw_valid,
                            txdfe_tb.dut.u_subband1.cw_valid, txdfe_tb.dut.u_subband0.cw_valid};
  wire [47:0] write_addr = {txdfe_tb.dut.u_subband5.cw_addr, txdfe_tb.dut.u_subband4.cw_addr,
                            txdfe_tb.dut.u_subband3.cw_addr, txdfe_tb.dut.u_subband2.cw_addr,
                            txdfe_tb.dut.u_subband1.cw_addr, txdfe_tb.dut.u_subband0.cw_addr};
  wire [47:0] write_data = {txdfe_tb.dut.u_subband5.cw_data[7:0], txdfe_tb.dut.u_subband4.cw_data[7:0],
                            txdfe_tb.dut.u_subband3.cw_data[7:0], txdfe_tb.dut.u_subband2.cw_data[7:0],
                            txdfe_tb.dut.u_subband1.cw_data[7:0], txdfe_tb.dut.u_subband0.cw_data[7:0]};

  // the bench's MODE forward at its partition's pins, and the coefficient pair of the bench's
  // synthesizer job that it names, counted from the job's COEF_PTR write; the sample at the
  // falling edge belongs to the cycle that began at the edge whose count is one less
  int pair_pointer = 0;

  always @(negedge txdfe_tb.clk) begin
    int mode_index;
    int synth_index;
    mode_index = txdfe_tb.mode_partition;
    synth_index = txdfe_tb.SYNTH_PARTITION;
    if (write_valid[mode_index] === 1'b1 && write_addr[8 * mode_index +: 8] === 8'h00)
      txdfe_tb.mode_pin_edge = longint'(txdfe_tb.cycle) - 1;
    if (write_valid[synth_index] === 1'b1 && write_addr[8 * synth_index +: 8] === 8'h06)
      pair_pointer = int'(write_data[8 * synth_index +: 8]);
    if (write_valid[synth_index] === 1'b1 && write_addr[8 * synth_index +: 8] === 8'h80) begin
      if (pair_pointer == txdfe_tb.synth_pair_index)
        txdfe_tb.synth_pin_edge = longint'(txdfe_tb.cycle) - 1;
      pair_pointer++;
    end
  end

`ifndef ALIGN_NETLIST
  // the RTL's access and forward of the bench's MODE write, the synthesizer's last grant before
  // that forward, and the reference marks, which a netlist keeps under other names
  wire [5:0] forward_mask = txdfe_tb.dut.u_reg_bank.fwd_mask;
  longint    synth_grant_edge = -1;

  always @(negedge txdfe_tb.clk) begin
    if (txdfe_tb.dut.u_cw_arbiter.synth_ready === 1'b1)
      synth_grant_edge = longint'(txdfe_tb.cycle) - 1;
    if (txdfe_tb.dut.u_reg_bank.mode_write[txdfe_tb.mode_partition] === 1'b1)
      txdfe_tb.mode_taken_edge = longint'(txdfe_tb.cycle) - 1;
    if (txdfe_tb.dut.u_reg_bank.fwd_valid === 1'b1 && txdfe_tb.dut.u_reg_bank.fwd_ready === 1'b1
        && forward_mask[txdfe_tb.mode_partition] === 1'b1 && txdfe_tb.dut.u_reg_bank.fwd_addr === 8'h00) begin
      txdfe_tb.mode_forward_edge = longint'(txdfe_tb.cycle) - 1;
      txdfe_tb.mode_synth_grant_edge = synth_grant_edge;
    end
    if (txdfe_tb.dut.u_align_check.reference === 1'b1)
      $display("align_force: reference mark in the cycle of edge %0d", longint'(txdfe_tb.cycle) - 1);
  end
`endif

  initial begin
    string test;
    int    target;
    if ($value$plusargs("test=%s", test) && (test == "force_first" || test == "force_mark" || test == "mode_force")) begin
      // the bench reads its plusargs at time 0; +force_at aims the force elsewhere
      #1;
      target = txdfe_tb.force_partition;
      void'($value$plusargs("force_at=%d", target));
      wait (txdfe_tb.monitor.armed === 1'b1);
      do
        @(negedge txdfe_tb.clk);
      while (!(valid[target] === 1'b1 && mark[target] === 1'b1));
      $display("align_force: partition %0d marks sample 0 at its port at edge %0d", target, txdfe_tb.cycle);
      if (test == "force_mark" || test == "mode_force") begin
        move_mark(target);
        txdfe_tb.mark_forced = 1'b1;
      end else begin
        add_first(target, txdfe_tb.FORCE_FIRST_SAMPLE);
      end
      $display("align_force: %s forced on partition %0d, done at edge %0d", test, target, txdfe_tb.cycle);
    end
  end

endmodule
