diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3426b20..1e64815 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -573,7 +573,12 @@ def build(case):
         raise RuntimeError(f"{case.name}: windows overlap or are out of order")
     played = [s for s in case.symbols if s.played]
     symbols, early = symbol_records(case, np.random.default_rng(case.seed + 1000))
-    real, imag = model.block_output(case.partitions, played, n, case.sum_shift, case.syncs)
+    parts = model.block_parts(case.partitions, played, n, case.syncs)
+    real, imag = model.sum6(*parts, case.sum_shift)
+    # the bench expects ERROR[19] clear at the end of every case
+    clipped = int(np.sum(model.sum6_clipped(*parts, case.sum_shift)))
+    if clipped:
+        raise RuntimeError(f"{case.name}: {clipped} clipped samples in the windows")
     last = int(n[-1])
     return {
         "regs": register_writes(case),
diff --git a/model/test_model.py b/model/test_model.py
index a1b37fa..4a87a7e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -321,6 +321,108 @@ def test_sum6():
     assert list(real) == [3066, -3072, 0]
 
 
+def summed(totals):
+    """Six partition rows whose column sums are the given totals."""
+    totals = np.asarray(totals, dtype=np.int64)
+    parts = np.tile(totals // 6, (6, 1))
+    parts[0] += totals - 6 * (totals // 6)
+    return parts
+
+
+def test_sum6_clipped():
+    cases = {
+        0: ([32767, 32768, -32768, -32769], [False, True, False, True]),
+        1: ([65534, 65535, -65536, -65537, -65538], [False, True, False, False, True]),
+        3: ([262139, 262140, -262148, -262149], [False, True, False, True]),
+    }
+    for shift, (totals, flags) in cases.items():
+        zeros = summed(np.zeros(len(totals), dtype=np.int64))
+        assert list(model.sum6_clipped(summed(totals), zeros, shift)) == flags
+        assert list(model.sum6_clipped(zeros, summed(totals), shift)) == flags
+        real, _ = model.sum6(summed(totals), zeros, shift)
+        assert list((real == 32767) | (real == -32768)) == [True] * len(totals)
+
+
+def test_error_flag_set_wins_over_its_clear():
+    clipped = model.ERROR_CLIPPED
+    assert model.error_next(0, clipped) == clipped
+    assert model.error_next(clipped, 0, clipped) == 0
+    assert model.error_next(clipped, clipped, clipped) == clipped
+    assert model.error_next(clipped, 0, 0xFFFFFFFF & ~clipped) == clipped
+    assert model.error_next(clipped | 1 << 18, 0, clipped) == 1 << 18
+
+
+def test_cases_never_clip():
+    import gen_cases
+    for builder in gen_cases.CASES:
+        case = builder()
+        data = gen_cases.build(case)
+        played = [s for s in case.symbols if s.played]
+        n = np.arange(data["last"] + 1)
+        clipped = model.block_clipped(case.partitions, played, n, case.sum_shift, case.syncs)
+        assert not clipped.any(), case.name
+
+
+# the clip run of the testbench: six equal partitions at 60 kHz and 256 points, each playing a
+# constant carrier through an unscaled transform and a filter of DC gain 1, shifted by 240 kHz;
+# the level of slot 0 clips the sum, that of slot 1 keeps its peaks one step inside the range
+CLIP_LEVEL = 6000
+EDGE_LEVEL = 5461
+EDGE_PEAK = 32766
+EDGE_FIRST_SAMPLE = 9600
+CLIP_NCO = 16
+CLIP_FILTER = (0x8000, 1)
+
+
+def clip_run_parts(count):
+    partitions = [model.Partition(True, 2, 256, 0, [(0, CLIP_NCO)], [model.Filter(0, 0, *CLIP_FILTER)])
+                  for _ in range(6)]
+    symbols = []
+    for slot, level in enumerate((CLIP_LEVEL, EDGE_LEVEL)):
+        words = np.zeros(256, dtype=np.int64)
+        words[0] = model.join_words(level, 0)
+        symbols += [model.Symbol(k, 0, slot, words) for k in range(6)]
+    return model.block_parts(partitions, symbols, np.arange(count))
+
+
+def runs_of(flags):
+    edges = np.flatnonzero(np.diff(np.concatenate([[0], flags.astype(np.int64), [0]])))
+    return list(zip(edges[0::2], edges[1::2]))
+
+
+def test_clip_run_bursts():
+    real_parts, imag_parts = clip_run_parts(12000)
+    real, imag = model.sum6(real_parts, imag_parts, 0)
+    total_real, total_imag = model.shifted_sums(real_parts, imag_parts, 0)
+    assert not (total_real % 6).any() and not (total_imag % 6).any()
+    clipped = model.sum6_clipped(real_parts, imag_parts, 0)
+    rail = (np.abs(real + 0.5) == 32767.5) | (np.abs(imag + 0.5) == 32767.5)
+    assert np.array_equal(rail, clipped)
+    runs = runs_of(clipped)
+    assert min(first - stop for (_, stop), (first, _) in zip(runs, runs[1:])) >= 200
+    kinds = []
+    for first, stop in runs:
+        burst = slice(first, stop)
+        kind = [name for name, hit in (("I high", real[burst].max() == 32767), ("I low", real[burst].min() == -32768),
+                                       ("Q high", imag[burst].max() == 32767), ("Q low", imag[burst].min() == -32768))
+                if hit]
+        assert len(kind) == 1
+        if 300 < first and stop < 8000:
+            assert 270 <= stop - first <= 280
+            kinds.append(kind[0])
+    assert kinds[:4] == ["Q high", "I low", "Q low", "I high"] and len(kinds) >= 14
+    assert not model.sum6_clipped(real_parts, imag_parts, 1).any()
+    assert np.abs(total_real).max() > 32767 and np.abs(total_imag).max() > 32767
+
+
+def test_clip_run_edge_of_range():
+    real_parts, imag_parts = clip_run_parts(12500)
+    edge = slice(EDGE_FIRST_SAMPLE, 12500)
+    assert not model.sum6_clipped(real_parts, imag_parts, 0)[EDGE_FIRST_SAMPLE - 500:].any()
+    for total in model.shifted_sums(real_parts, imag_parts, 0):
+        assert total[edge].max() == EDGE_PEAK and total[edge].min() == -EDGE_PEAK
+
+
 def test_slot_outcome():
     assert model.slot_outcome(5, 0, 0, 5) == "play"
     assert model.slot_outcome(6, 0, 0, 5) == "wait"
diff --git a/model/txdfe_model.py b/model/txdfe_model.py
index 5e44050..f52c62c 100644
--- a/model/txdfe_model.py
+++ b/model/txdfe_model.py
@@ -350,10 +350,39 @@ def mix(y_real, y_imag, phase):
 
 # summation
 
-def sum6(real_parts, imag_parts, shift):
+def shifted_sums(real_parts, imag_parts, shift):
     total_real = np.sum(real_parts, axis=0)
     total_imag = np.sum(imag_parts, axis=0)
-    return sat16(round_shift(total_real, shift)), sat16(round_shift(total_imag, shift))
+    return round_shift(total_real, shift), round_shift(total_imag, shift)
+
+
+def sum6(real_parts, imag_parts, shift):
+    real, imag = shifted_sums(real_parts, imag_parts, shift)
+    return sat16(real), sat16(imag)
+
+
+def outside16(value):
+    value = as_array(value)
+    return (value < -32768) | (value > 32767)
+
+
+def sum6_clipped(real_parts, imag_parts, shift):
+    """True for every sample that sat16 clips in I or Q."""
+    real, imag = shifted_sums(real_parts, imag_parts, shift)
+    return outside16(real) | outside16(imag)
+
+
+# ERROR register
+
+ERROR_CLIPPED = 1 << 19
+
+
+def error_next(error, flags, written=0):
+    """ERROR after one clk edge that raises flags and takes a write of ones to clear.
+
+    A flag raised in the cycle of its clear stays set.
+    """
+    return (error & ~written) | flags
 
 
 # whole block
@@ -494,12 +523,8 @@ def partition_output(config, symbols, n, syncs=(0,), fir_mults=FIR_MULTS):
     return real, imag
 
 
-def block_output(partitions, symbols, n, sum_shift=1, syncs=(0,), fir_mults=FIR_MULTS):
-    """Top output (smp_i, smp_q) for output sample numbers n (array).
-
-    syncs lists the half subframes, counted from the first sym_sync, at which a
-    sym_sync restarts the half-subframe number.
-    """
+def block_parts(partitions, symbols, n, syncs=(0,), fir_mults=FIR_MULTS):
+    """The six partitions' samples for output sample numbers n, as two arrays of rows."""
     n = as_array(n)
     real_parts = []
     imag_parts = []
@@ -508,7 +533,21 @@ def block_output(partitions, symbols, n, sum_shift=1, syncs=(0,), fir_mults=FIR_
         real, imag = partition_output(config, own, n, syncs, fir_mults)
         real_parts.append(real)
         imag_parts.append(imag)
-    return sum6(np.array(real_parts), np.array(imag_parts), sum_shift)
+    return np.array(real_parts), np.array(imag_parts)
+
+
+def block_output(partitions, symbols, n, sum_shift=1, syncs=(0,), fir_mults=FIR_MULTS):
+    """Top output (smp_i, smp_q) for output sample numbers n (array).
+
+    syncs lists the half subframes, counted from the first sym_sync, at which a
+    sym_sync restarts the half-subframe number.
+    """
+    return sum6(*block_parts(partitions, symbols, n, syncs, fir_mults), sum_shift)
+
+
+def block_clipped(partitions, symbols, n, sum_shift=1, syncs=(0,), fir_mults=FIR_MULTS):
+    """Clipped flag of the top output for output sample numbers n, which sets ERROR[19]."""
+    return sum6_clipped(*block_parts(partitions, symbols, n, syncs, fir_mults), sum_shift)
 
 
 def mark_positions(last):
diff --git a/rtl/top/reg_bank.sv b/rtl/top/reg_bank.sv
index e4755ca..2c3086d 100644
--- a/rtl/top/reg_bank.sv
+++ b/rtl/top/reg_bank.sv
@@ -22,6 +22,7 @@ module reg_bank
   input  logic [5:0]  sts_error,
   input  logic [5:0]  sts_cfg_error,
   input  logic        bad_index,
+  input  logic        sum_clipped,
 
   // timing and synthesizer
   output logic        run,
@@ -120,17 +121,17 @@ module reg_bank
   assign stall = write_q && forwarded && fwd_valid;
 
   // registers
-  logic [18:0] error_q;
+  logic [19:0] error_q;
   logic [5:0]  synth_pending;
   logic [5:0]  synth_active;
   logic [4:0]  mode [6];
   logic [14:0] nco [6];
   logic [9:0]  scale [6];
-  logic [18:0] error_set;
+  logic [19:0] error_set;
   logic        write_global;
   logic        write_sub;
 
-  assign error_set = {bad_index, sts_cfg_error, sts_error, sts_late};
+  assign error_set = {sum_clipped, bad_index, sts_cfg_error, sts_error, sts_late};
   assign write_global = access && write_q && global_space;
   assign write_sub = access && write_q && sub_space;
 
@@ -154,7 +155,7 @@ module reg_bank
         sum_shift <= wdata_q[1:0];
 
       if (write_global && addr_q[2:0] == 3'd3)
-        error_q <= (error_q & ~wdata_q[18:0]) | error_set;
+        error_q <= (error_q & ~wdata_q[19:0]) | error_set;
       else
         error_q <= error_q | error_set;
 
@@ -222,7 +223,7 @@ module reg_bank
       3'd0: global_value = BLOCK_ID;
       3'd1: global_value = {31'd0, run};
       3'd2: global_value = {6'd0, synth_busy, running, sts_bank_ok, sts_pending, sts_bank, sts_loaded};
-      3'd3: global_value = {13'd0, error_q};
+      3'd3: global_value = {12'd0, error_q};
       3'd4: global_value = {4'd0, time_value};
       3'd5: global_value = {30'd0, sum_shift};
       3'd6: global_value = {26'd0, synth_pending | synth_active};
diff --git a/rtl/top/sum6.sv b/rtl/top/sum6.sv
index a712f83..8507e35 100644
--- a/rtl/top/sum6.sv
+++ b/rtl/top/sum6.sv
@@ -9,7 +9,8 @@ module sum6 (
   output logic        smp_valid,
   output logic        smp_mark,
   output logic [15:0] smp_i,
-  output logic [15:0] smp_q
+  output logic [15:0] smp_q,
+  output logic        sum_clipped
 );
 
   // hub input register; a partition counts only with its valid
@@ -115,17 +116,23 @@ module sum6 (
       return value[15:0];
   endfunction
 
+  function automatic logic clip16(input logic signed [19:0] value);
+    return value > 20'sd32767 || value < -20'sd32768;
+  endfunction
+
   always_ff @(posedge clk) begin
     if (rst || !valid_2) begin
       smp_valid <= 1'b0;
       smp_mark <= 1'b0;
       smp_i <= '0;
       smp_q <= '0;
+      sum_clipped <= 1'b0;
     end else begin
       smp_valid <= 1'b1;
       smp_mark <= mark_2;
       smp_i <= sat16(i_shifted);
       smp_q <= sat16(q_shifted);
+      sum_clipped <= clip16(i_shifted) || clip16(q_shifted);
     end
   end
 
diff --git a/rtl/top/txdfe.sv b/rtl/top/txdfe.sv
index b147807..9c354b7 100644
--- a/rtl/top/txdfe.sv
+++ b/rtl/top/txdfe.sv
@@ -820,6 +820,8 @@ module txdfe
     end
   end
 
+  logic sum_clipped;
+
   sum6 u_sum6 (
     .clk(clk),
     .rst(rst_hub),
@@ -831,7 +833,8 @@ module txdfe
     .smp_valid(smp_valid),
     .smp_mark(smp_mark),
     .smp_i(smp_i),
-    .smp_q(smp_q)
+    .smp_q(smp_q),
+    .sum_clipped(sum_clipped)
   );
 
   // common timing
@@ -887,6 +890,7 @@ module txdfe
     .sts_error(sts_error),
     .sts_cfg_error(sts_cfg_error),
     .bad_index(event_b[1]),
+    .sum_clipped(sum_clipped),
     .run(run),
     .running(running),
     .time_value(time_value),
diff --git a/tb/txdfe_tb.sv b/tb/txdfe_tb.sv
index 5fd369e..058064d 100644
--- a/tb/txdfe_tb.sv
+++ b/tb/txdfe_tb.sv
@@ -609,7 +609,9 @@ module txdfe_tb;
     reg_read(REG_ERROR, error_bits);
     if (last_sample == int'(header[6]) ? error_bits[5:0] !== expected_late : (error_bits[5:0] & ~expected_late) != 6'h0)
       fail($sformatf("ERROR late flags %b, expected %b", error_bits[5:0], expected_late));
-    if (error_bits[31:6] != 26'h0)
+    if (error_bits[19])
+      fail($sformatf("ERROR reads %h: clipped sum flagged in a case that never clips", error_bits));
+    if ({error_bits[31:20], error_bits[18:6]} != 25'h0)
       fail($sformatf("ERROR reads %h: protocol, configuration or subband index flags set", error_bits));
     if (error_bits != 32'h0) begin
       reg_write(REG_ERROR, error_bits);
@@ -1569,6 +1571,357 @@ module txdfe_tb;
              monitor.samples_seen);
   endtask
 
+  // clipped sum
+  localparam int CLIP_I_HIGH = 1;
+  localparam int CLIP_I_LOW = 2;
+  localparam int CLIP_Q_HIGH = 4;
+  localparam int CLIP_Q_LOW = 8;
+  localparam logic [31:0] ERROR_CLIPPED = 32'h0008_0000;
+  localparam int CLIP_LEVEL = 6000;
+  localparam int CLIP_NCO = 16;
+  localparam logic [31:0] CLIP_MODE = 32'h12;
+  localparam logic [31:0] CLIP_FILTER = 32'h0001_8000;
+  localparam int EDGE_LEVEL = 5461;
+  localparam int EDGE_PEAK = 32766;
+  localparam int EDGE_FIRST_SAMPLE = 9600;
+  localparam int BURST_END_SAMPLES = 20;
+  localparam int SWEEP_LAST_SAMPLE = 6500;
+
+  logic   clip_watch = 1'b0;
+  int     clip_divisor = 6;
+  longint clip_last_edge = -1;
+  int     clip_samples = 0;
+  int     burst_count = 0;
+  longint burst_first_edge = -1;
+  int     burst_kind = 0;
+  int     i_highest = 0;
+  int     i_lowest = 0;
+  int     q_highest = 0;
+  int     q_lowest = 0;
+
+  // an edge is named by the value of cycle that the processes at that edge read
+  longint clk_edge_ps = 0;
+  longint clk_edge_index = 0;
+  longint hclk_edge_ps = 0;
+
+  function automatic longint to_ps(input realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  // $realtime goes through a variable, since a cast of it in one expression drops the fraction
+  function automatic longint now_ps();
+    realtime value;
+    value = $realtime;
+    return to_ps(value);
+  endfunction
+
+  always @(posedge clk) begin
+    clk_edge_ps = now_ps();
+    clk_edge_index = longint'(cycle);
+  end
+
+  always @(posedge hclk)
+    hclk_edge_ps = now_ps();
+
+  // six equal partitions make every sum a multiple of 6, so no unclipped sample can sit on a
+  // rail, and a sample at 32767 or -32768 in I or Q is exactly a clipped one
+  always @(posedge clk) begin
+    if (clip_watch && smp_valid === 1'b1) begin
+      int kind;
+      kind = 0;
+      if (smp_i == 16'h7FFF)
+        kind |= CLIP_I_HIGH;
+      if (smp_i == 16'h8000)
+        kind |= CLIP_I_LOW;
+      if (smp_q == 16'h7FFF)
+        kind |= CLIP_Q_HIGH;
+      if (smp_q == 16'h8000)
+        kind |= CLIP_Q_LOW;
+      if ((kind & (CLIP_I_HIGH | CLIP_I_LOW)) == 0 && int'($signed(smp_i)) % clip_divisor != 0)
+        fail($sformatf("smp_i %0d is not a sum of six equal partitions", $signed(smp_i)));
+      if ((kind & (CLIP_Q_HIGH | CLIP_Q_LOW)) == 0 && int'($signed(smp_q)) % clip_divisor != 0)
+        fail($sformatf("smp_q %0d is not a sum of six equal partitions", $signed(smp_q)));
+      if (int'($signed(smp_i)) > i_highest)
+        i_highest = int'($signed(smp_i));
+      if (int'($signed(smp_i)) < i_lowest)
+        i_lowest = int'($signed(smp_i));
+      if (int'($signed(smp_q)) > q_highest)
+        q_highest = int'($signed(smp_q));
+      if (int'($signed(smp_q)) < q_lowest)
+        q_lowest = int'($signed(smp_q));
+      if (kind != 0) begin
+        if (clip_last_edge < 0 || longint'(cycle) - clip_last_edge > 3) begin
+          burst_count++;
+          burst_first_edge = longint'(cycle);
+          burst_kind = 0;
+        end
+        burst_kind |= kind;
+        clip_last_edge = longint'(cycle);
+        clip_samples++;
+      end
+    end
+  end
+
+  function automatic string clip_kind_text(input int kind);
+    string text;
+    text = "";
+    if (kind & CLIP_I_HIGH)
+      text = {text, " I high"};
+    if (kind & CLIP_I_LOW)
+      text = {text, " I low"};
+    if (kind & CLIP_Q_HIGH)
+      text = {text, " Q high"};
+    if (kind & CLIP_Q_LOW)
+      text = {text, " Q low"};
+    return text.len() == 0 ? " none" : text;
+  endfunction
+
+  function automatic longint floor_divide(input longint value, input longint divisor);
+    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
+  endfunction
+
+  // clk edge of the access of a transfer whose address phase ends on the given hclk edge, with
+  // the handshake idle before it: req rises on the next hclk edge, crosses two flops, the
+  // request is copied on the edge after and the access is made on the next one; -1 where a clk
+  // edge coincides with the rise of req, whose order is then free
+  function automatic longint access_edge(input longint address_ps);
+    longint offset;
+    offset = address_ps + longint'(hclk_period_ps) - clk_edge_ps;
+    if (offset % longint'(clk_period_ps) == 0)
+      return -1;
+    return clk_edge_index + floor_divide(offset, longint'(clk_period_ps)) + 4;
+  endfunction
+
+  // the hclk edge, at least three ahead, whose address phase gives the access nearest to the
+  // wanted clk edge
+  task automatic plan_access(input longint wanted, output longint address_ps, output longint access);
+    longint best;
+    address_ps = -1;
+    access = -1;
+    best = -1;
+    for (int m = 3; m < 2000; m++) begin
+      longint candidate;
+      longint landing;
+      longint distance;
+      candidate = hclk_edge_ps + longint'(m) * longint'(hclk_period_ps);
+      landing = access_edge(candidate);
+      if (landing >= 0) begin
+        distance = landing > wanted ? landing - wanted : wanted - landing;
+        if (best < 0 || distance < best) begin
+          best = distance;
+          address_ps = candidate;
+          access = landing;
+        end
+        if (landing > wanted + 8)
+          break;
+      end
+    end
+  endtask
+
+  // a write whose address phase ends on the given hclk edge; the master drives it one edge before
+  task automatic write_at(input longint address_ps, input logic [11:0] addr, input logic [31:0] data);
+    int          ticket;
+    int          code;
+    logic [31:0] unused;
+    if (ahb.queue.size() != 0 || ahb.address_busy || ahb.data_busy)
+      fail("the bus is busy where a timed write must start");
+    #(real'(address_ps - longint'(hclk_period_ps) - longint'(hclk_period_ps / 2) - now_ps()) / 1000.0);
+    ticket = ahb.post(1'b1, addr, data);
+    ahb.collect(ticket, code, unused);
+    if (code != OKAY)
+      fail($sformatf("timed write of %h to %h ended with code %0d", data, addr, code));
+    if (to_ps(ahb.last_address_time) != address_ps)
+      fail($sformatf("timed write started at %0d ps, planned at %0d ps", to_ps(ahb.last_address_time), address_ps));
+  endtask
+
+  task automatic wait_burst_start(input int count);
+    while (burst_count <= count)
+      @(posedge clk);
+  endtask
+
+  task automatic wait_burst_end();
+    while (longint'(cycle) <= clip_last_edge + 3 * BURST_END_SAMPLES)
+      @(posedge clk);
+  endtask
+
+  // an ERROR read between bursts; a clip inside the transfer would leave its value open
+  task automatic expect_error_quiet(input string where, input logic [31:0] want);
+    longint      last;
+    logic [31:0] data;
+    last = clip_last_edge;
+    reg_read(REG_ERROR, data);
+    if (clip_last_edge != last)
+      fail($sformatf("%s: a sample clipped while ERROR was read", where));
+    else if (data !== want)
+      fail($sformatf("%s: ERROR reads %h, expected %h", where, data, want));
+  endtask
+
+  task automatic push_level_symbol(input int k, input int slot, input int level);
+    source.push({4'(slot), 1'b1, 3'(k)}, {16'(level), 16'h0});
+    source.push({2'b00, 1'(slot >> 4), 1'b0, 1'b0, 3'(k)}, 32'h0);
+    for (int w = 2; w < 256; w++)
+      source.push({5'b0, 3'(k)}, 32'h0);
+  endtask
+
+  // six equal partitions at 60 kHz and 256 points, each a constant carrier shifted by the NCO
+  // to 240 kHz. In slot 0 the sum clips in turn in I high, Q high, I low and Q low, in bursts
+  // of about 280 samples 512 apart. In slot 1, from sample 9,600 on, its peaks are exactly
+  // 32766 and -32766, one step inside the range.
+  task automatic test_clip();
+    int          bursts;
+    int          kinds;
+    int          swept[4];
+    longint      widths[16];
+    logic [31:0] data;
+
+    foreach (widths[w])
+      widths[w] = 0;
+    power_on_reset();
+    watchdog_cycles = 300000;
+    wait_twiddles();
+    reg_write(REG_SUM_SHIFT, 32'h0);
+    for (int k = 0; k < 6; k++)
+      reg_write(reg_mode(k), CLIP_MODE);
+    for (int k = 0; k < 6; k++) begin
+      reg_write(reg_nco(k), 32'(CLIP_NCO));
+      reg_write(reg_scale(k), 32'h0);
+      reg_write(reg_filter(k), CLIP_FILTER);
+    end
+    reg_write(REG_SYNTH, 32'h3F);
+    poll_synth();
+    source.flush();
+    for (int k = 0; k < 6; k++)
+      push_level_symbol(k, 0, CLIP_LEVEL);
+    for (int k = 0; k < 6; k++)
+      push_level_symbol(k, 1, EDGE_LEVEL);
+    monitor.clear_case();
+    case_start();
+    clip_watch = 1'b1;
+
+    // nothing clips before the first sample, and the synthesizer stays idle from here on
+    reg_expect(REG_ERROR, 32'h0);
+    reg_expect(REG_STATUS, 32'h0, 32'h0200_0000);
+    wait (monitor.samples_seen > 0);
+
+    // the first burst sets the flag; a write of zero to it keeps it, a write of one clears it
+    wait_burst_start(0);
+    wait_burst_end();
+    expect_error_quiet("after the first burst", ERROR_CLIPPED);
+    reg_expect(REG_STATUS, 32'h0, 32'h0200_0000);
+    reg_write(REG_ERROR, ~ERROR_CLIPPED);
+    expect_error_quiet("after a write of zero to bit 19", ERROR_CLIPPED);
+    reg_write(REG_ERROR, ERROR_CLIPPED);
+    expect_error_quiet("after the clear", 32'h0);
+
+    // each kind of clip alone sets the flag
+    kinds = 0;
+    for (int b = 0; b < 4; b++) begin
+      bursts = burst_count;
+      wait_burst_start(bursts);
+      wait_burst_end();
+      if (!(burst_kind inside {CLIP_I_HIGH, CLIP_I_LOW, CLIP_Q_HIGH, CLIP_Q_LOW}))
+        fail($sformatf("a burst clipped in%s, not in one component and direction", clip_kind_text(burst_kind)));
+      kinds |= burst_kind;
+      widths[burst_kind] = (clip_last_edge - burst_first_edge) / 3 + 1;
+      $display("burst of %0d samples clipped in%s", widths[burst_kind], clip_kind_text(burst_kind));
+      expect_error_quiet($sformatf("after a burst in%s", clip_kind_text(burst_kind)), ERROR_CLIPPED);
+      reg_write(REG_ERROR, ERROR_CLIPPED);
+      expect_error_quiet($sformatf("after the clear of a burst in%s", clip_kind_text(burst_kind)), 32'h0);
+    end
+    if (kinds != 15)
+      fail($sformatf("the bursts clipped only in%s", clip_kind_text(kinds)));
+
+    // a clear swept over the last clipped sample of a burst: the flag must stay set when the
+    // clear's access comes at or before the edge that takes the last clip in, and must read
+    // clear when it comes later
+    swept = '{0, 0, 0, 0};
+    for (int step = 0; monitor.samples_seen < SWEEP_LAST_SAMPLE
+         && !(swept[0] > 0 && swept[1] > 0 && swept[2] > 0 && swept[3] > 0); step++) begin
+      longint predicted;
+      longint address_ps;
+      longint access;
+      longint last;
+      longint offset;
+      int     wanted;
+      wanted = step % 4 - 1;
+      bursts = burst_count;
+      wait_burst_start(bursts);
+      if (widths[burst_kind] == 0)
+        fail($sformatf("no width learned for a burst in%s", clip_kind_text(burst_kind)));
+      predicted = burst_first_edge + 3 * (widths[burst_kind] - 1);
+      plan_access(predicted + wanted, address_ps, access);
+      write_at(address_ps, REG_ERROR, ERROR_CLIPPED);
+      wait_burst_end();
+      last = clip_last_edge;
+      if (burst_count != bursts + 1)
+        fail("a second burst began before the sweep step ended");
+      offset = access - last;
+      reg_read(REG_ERROR, data);
+      if (clip_last_edge != last)
+        fail("a sample clipped while ERROR was read");
+      $display("clear accessed at edge %0d, last clip at edge %0d (offset %0d, planned %0d): ERROR reads %h",
+               access, last, offset, predicted + wanted - last, data);
+      if (offset == 0 && data !== ERROR_CLIPPED)
+        fail($sformatf("a clear at the edge that takes the last clip in left ERROR at %h", data));
+      if (offset < 0 && data !== ERROR_CLIPPED)
+        fail($sformatf("a clear %0d edges before the last clip left ERROR at %h", -offset, data));
+      if (offset > 0 && data !== 32'h0)
+        fail($sformatf("a clear %0d edges after the last clip left ERROR at %h", offset, data));
+      if (offset >= -1 && offset <= 2)
+        swept[offset + 1]++;
+      if (burst_kind inside {CLIP_I_HIGH, CLIP_I_LOW, CLIP_Q_HIGH, CLIP_Q_LOW})
+        widths[burst_kind] = (last - burst_first_edge) / 3 + 1;
+      if (data != 32'h0) begin
+        reg_write(REG_ERROR, data);
+        expect_error_quiet("after the clear that follows a sweep step", 32'h0);
+      end
+    end
+    $display("clear swept over the last clip: %0d, %0d, %0d and %0d steps at offsets -1, 0, 1 and 2",
+             swept[0], swept[1], swept[2], swept[3]);
+    if (swept[1] == 0 || swept[2] == 0)
+      fail("no clear reached the edge of the last clip or the one after");
+
+    // at a shift of 1 the sum stays inside, though it would clip unshifted, and the flag stays
+    // clear for a whole turn of the carrier; a shifted sum of six equal parts is a multiple of 3
+    clip_divisor = 3;
+    reg_write(REG_SUM_SHIFT, 32'h1);
+    bursts = burst_count;
+    wait_clk(3 * 1024);
+    expect_error_quiet("half a turn at shift 1", 32'h0);
+    wait_clk(3 * 1200);
+    expect_error_quiet("a turn at shift 1", 32'h0);
+    if (burst_count != bursts)
+      fail("the sum clipped at shift 1");
+    reg_write(REG_SUM_SHIFT, 32'h0);
+    wait_clk(30);
+    clip_divisor = 6;
+
+    // at the edge of the range in slot 1 the flag stays clear through a whole turn
+    if (monitor.samples_seen > EDGE_FIRST_SAMPLE)
+      fail($sformatf("slot 1 reached at sample %0d, after its check was due", monitor.samples_seen));
+    wait (monitor.samples_seen > EDGE_FIRST_SAMPLE);
+    reg_write(REG_ERROR, ERROR_CLIPPED);
+    expect_error_quiet("after the clear in slot 1", 32'h0);
+    bursts = burst_count;
+    i_highest = 0;
+    i_lowest = 0;
+    q_highest = 0;
+    q_lowest = 0;
+    for (int quarter = 0; quarter < 5; quarter++) begin
+      wait_clk(3 * 512);
+      expect_error_quiet($sformatf("quarter turn %0d at the edge of the range", quarter + 1), 32'h0);
+    end
+    if (burst_count != bursts)
+      fail("the sum clipped in slot 1");
+    if (i_highest != EDGE_PEAK || i_lowest != -EDGE_PEAK || q_highest != EDGE_PEAK || q_lowest != -EDGE_PEAK)
+      fail($sformatf("slot 1 peaks at i %0d to %0d and q %0d to %0d, not at %0d", i_lowest, i_highest,
+                     q_lowest, q_highest, EDGE_PEAK));
+    $display("slot 1 from sample %0d to %0d: i %0d to %0d, q %0d to %0d, ERROR clear", EDGE_FIRST_SAMPLE,
+             monitor.samples_seen - 1, i_lowest, i_highest, q_lowest, q_highest);
+    $display("%0d clipped samples in %0d bursts", clip_samples, burst_count);
+    clip_watch = 1'b0;
+  endtask
+
   task automatic finish_run();
     int total;
     total = total_failures();
@@ -1593,6 +1946,8 @@ module txdfe_tb;
       stop_sample = 3000;
     if (test_name == "regs")
       case_name = "first_filter";
+    if (test_name == "clip")
+      case_name = "none";
     if ($value$plusargs("case=%s", text))
       case_name = text;
     void'($value$plusargs("last=%d", stop_sample));
@@ -1603,6 +1958,7 @@ module txdfe_tb;
       "workload": test_workload();
       "align": test_align();
       "regs": test_regs();
+      "clip": test_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
