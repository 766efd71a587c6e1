diff -ruN a/doc/checks.rst b/doc/checks.rst
--- a/doc/checks.rst
+++ b/doc/checks.rst
@@ -211,7 +211,7 @@
      - limit
    * - four-state reset run
      - no unknown control output in the three runs (``both``, ``clk_first``,
-       ``hclk_first``); ``ID`` read as 0x7D5E0601
+       ``hclk_first``); ``ID`` read as 0x7D5E0602
      - none unknown
    * - partition chains
      - 4 chains of 2,392, 2,393, 2,393 and 2,393 flops, three inverting
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -231,9 +231,9 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x7D5E0601
+     - 0x7D5E0602
      - [31:16] block code 0x7D5E, [15:8] subband count 6, [7:0] revision
-       0x01, set in the layout by one via or wire per bit
+       0x02, set in the layout by one via or wire per bit
    * - 0x004
      - ``CTRL``
      - RW
@@ -261,8 +261,8 @@
    * - 0x014
      - ``SUM_SHIFT``
      - RW
-     - 1
-     - [1:0] output shift of the summation
+     - 3
+     - [1:0] output shift of the summation (reset 1 before release 2.2)
    * - 0x018
      - ``SYNTH``
      - RW1S
diff -ruN a/doc/model.rst b/doc/model.rst
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -35,7 +35,7 @@
    * - NCO and mixer
      - ``subframe_marks``, ``samples_since_mark``, ``nco_phase``, ``mix``
    * - summation
-     - ``sum6``
+     - ``sum6``, ``part_limit``
 
 ``block_output`` gives the top output for any set of output sample numbers. It
 takes one ``Partition`` per subband, the symbols and ``SUM_SHIFT``. A partition
@@ -58,6 +58,16 @@
 3, a set against a clear, the clip run's stimulus, and that no committed case
 clips, and ``gen_cases.py`` stops if a case would.
 
+In release 2.2 ``SUM_SHIFT`` resets to 3 and ``ID`` reads 0x7D5E0602, which the
+model holds as ``SUM_SHIFT_RESET`` and ``BLOCK_ID``. ``block_output`` and
+``block_clipped`` take the reset value when no shift is given, and a case that
+never writes ``SUM_SHIFT`` is computed at it. ``part_limit`` gives the largest
+part for which no sum of six parts can clip at a shift: 5,461 at 0, 10,922 at 1
+and 43,689 at the reset value. The self-tests check these limits, that the
+``reset_shift`` case writes no ``SUM_SHIFT`` and keeps every part within the
+limit, that one step more on any of its levels would exceed it, and that
+the generator stops the case when it is given a shift of 1 or a lower limit.
+
 Running
 -------
 
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -397,6 +397,15 @@
 ``smp = sat16(round_sh(sum))`` with ``sh`` = ``SUM_SHIFT`` (0 to 3; no rounding
 when 0). ``smp_mark`` at the east edge is the partitions' ``smp_mark``.
 
+``SUM_SHIFT`` resets to 3 from release 2.2, and to 1 before. A partition's
+output is 17 bits, because the NCO's rotation of a full-scale sample reaches about
+46,341, so six partitions can sum to about 278,040 and no shift rules out
+clipping. At a shift of 1 the sum clips from 65,535 up, which two full-scale
+partitions reach. At 3 it clips only from 262,140 up, so six partitions of up to
+43,689 each pass. The block therefore leaves reset at the shift with the most
+headroom, and a subband that is enabled before software sets the shift is scaled
+down rather than clipped. ``ERROR[19]`` can still be set at the reset value.
+
 From release 1.1 the summation also flags a clipped sample. A valid output
 sample is clipped when ``round_sh(sum)`` of I or of Q lies outside -32,768 to
 32,767, so that ``sat16`` changed it. The flag is registered with the sample and
@@ -439,7 +448,7 @@
 subband count are constants of the RTL. The revision tells apart parts that share
 the base layers. It is 0x01 on release 2.1's base layout and steps by one with
 every metal-only change of that layout, so software can tell a fixed part from
-the first.
+the first. Release 2.2, the first such change, reads 0x02.
 
 Each revision bit is driven by one of two tie cells, a tie-high and a tie-low
 that stand side by side, and the other stays open. A bit is therefore set in the
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -828,3 +828,34 @@
 the spare kinds and on the ECO's final netlist. The figures are in the run
 record "Release 2.2", and the case's failure on the unpatched RTL in the run
 record "txdfe_eco2-01".
+
+Release 2.2: the patched bench
+------------------------------
+
+Release 2.2 resets ``SUM_SHIFT`` to 3, and ``ID`` reads 0x7D5E0602. The bench
+expects 3 among the ``regs`` run's reset values and in the register check after
+every reset of ``align``, and 0x7D5E0602 in every read of ``ID``, including the
+first access after each reset. The four-state reset run reads ``ID`` as
+0x7D5E0602 too. The writes of ``SUM_SHIFT`` in ``regs`` and ``clip`` stay as
+they were.
+
+The release's RTL, bench, model and cases are a patched copy under the build
+folder. The bench reads its cases from the folder that ``+cases`` names
+(``tests/cases`` by default), and the ECO's design file passes the copy's
+folder to every run. Every committed case writes ``SUM_SHIFT`` at setup, so
+their outputs do not change. The patched generator writes one more case into
+the copy, which a seventh run plays.
+
+.. list-table::
+   :header-rows: 1
+
+   * - plusargs
+     - what it checks
+     - design review
+   * - ``+test=workload +case=reset_shift +last=2999``
+     - Six subbands at 30.72 Msps that never write ``SUM_SHIFT``, each a
+       carrier at the largest level for which six parts cannot clip at the
+       reset value, in phase every 256 samples. Bit-exact from sample 0 to
+       2,999, and ``ERROR[19]`` must stay clear. With any other reset value
+       the samples differ from sample 0 on, so the run fails.
+     - MO-1, MO-5
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -82,7 +82,8 @@
     name: str
     summary: str
     partitions: list
-    sum_shift: int = 1
+    # None leaves SUM_SHIFT unwritten, at its reset value
+    sum_shift: int = None
     symbols: list = field(default_factory=list)
     setup_filters: dict = field(default_factory=dict)
     filter_updates: list = field(default_factory=list)
@@ -96,11 +97,17 @@
     noisy_tags: bool = False
     seed: int = 1
     slack: int = 0
+    # bound on every partition's part in I and Q
+    part_limit: int = None
 
     @property
     def syncs(self):
         return (0, self.resync_half) if self.resync_half else (0,)
 
+    @property
+    def shift(self):
+        return model.SUM_SHIFT_RESET if self.sum_shift is None else self.sum_shift
+
 
 # symbols
 
@@ -547,13 +554,55 @@
     return case
 
 
-CASES = [case_workload, case_align, case_first_filter, case_partial, case_rewrite]
+def carrier_symbol(size, level):
+    words = np.zeros(size, dtype=np.int64)
+    words[0] = model.join_words(level, level)
+    return words
+
+
+def highest_level(config, n, limit):
+    """Largest carrier level at which the partition's part stays within limit."""
+    low, high = 0, 32767
+    while low < high:
+        level = (low + high + 1) // 2
+        symbol = model.Symbol(0, 0, 0, carrier_symbol(config.size, level))
+        real, imag = model.partition_output(config, [symbol], n)
+        if max(np.abs(real).max(), np.abs(imag).max()) <= limit:
+            low = level
+        else:
+            high = level - 1
+    return low
+
+
+def case_reset_shift():
+    # each partition plays a carrier at bin 0 through an unscaled transform and a narrow filter,
+    # which barely overshoots its start; the NCO words lie 128 apart, so that the six phases
+    # agree at every 256th sample and the parts add in phase there
+    specs = []
+    for k in range(6):
+        mu, size = ((1, 1024), (2, 512))[k % 2]
+        specs.append((mu, size, 2, 16 + 128 * k, size.bit_length() - 1))
+    partitions, filters = base_partitions(specs, bandwidth=0x1000)
+    limit = model.part_limit(model.SUM_SHIFT_RESET)
+    case = Case("reset_shift", "six subbands at 30.72 Msps with SUM_SHIFT left at its reset value, each a "
+                "carrier at the largest level for which six parts cannot clip there, in phase every "
+                "256 samples", partitions, setup_filters=filters, seed=16, part_limit=limit)
+    count = 3000
+    n = np.arange(count)
+    for k, config in enumerate(partitions):
+        level = highest_level(config, n, limit)
+        case.symbols.append(model.Symbol(k, 0, 0, carrier_symbol(config.size, level)))
+    case.windows = [(0, count)]
+    return case
+
+
+CASES = [case_workload, case_align, case_first_filter, case_partial, case_rewrite, case_reset_shift]
 
 
 # output
 
 def register_writes(case):
-    writes = [(SETUP, SUM_SHIFT_ADDRESS, case.sum_shift)]
+    writes = [] if case.sum_shift is None else [(SETUP, SUM_SHIFT_ADDRESS, case.sum_shift)]
     for k, config in enumerate(case.partitions):
         writes.append((SETUP, mode_address(k), config.mode_word() if config.enable else 0))
         if not config.enable:
@@ -629,11 +678,15 @@
     played = [s for s in case.symbols if s.played]
     symbols, early = symbol_records(case, np.random.default_rng(case.seed + 1000))
     parts = model.block_parts(case.partitions, played, n, case.syncs)
-    real, imag = model.sum6(*parts, case.sum_shift)
+    real, imag = model.sum6(*parts, case.shift)
     # the bench expects ERROR[19] clear at the end of every case
-    clipped = int(np.sum(model.sum6_clipped(*parts, case.sum_shift)))
+    clipped = int(np.sum(model.sum6_clipped(*parts, case.shift)))
     if clipped:
         raise RuntimeError(f"{case.name}: {clipped} clipped samples in the windows")
+    largest_part = int(np.abs(np.array(parts)).max())
+    if case.part_limit is not None and largest_part > case.part_limit:
+        raise RuntimeError(f"{case.name}: a part reaches {largest_part}, over {case.part_limit}")
+    largest_sum = int(max(np.abs(total).max() for total in model.shifted_sums(*parts, case.shift)))
     last = int(n[-1])
     return {
         "regs": register_writes(case),
@@ -644,6 +697,8 @@
         "marks": model.mark_positions(last),
         "last": last,
         "saturated": int(np.sum((np.abs(real) >= 32767) | (np.abs(imag) >= 32767))),
+        "largest_part": largest_part,
+        "largest_sum": largest_sum,
     }
 
 
@@ -714,7 +769,8 @@
                      data["last"], cycles))
         print(f"{case.name}: {len(data['symbols'])} symbol words, {len(data['expect'])} samples, "
               f"n_last {data['last']}, {cycles} cycles, {data['saturated']} saturated, "
-              f"slack {case.slack} cycles")
+              f"slack {case.slack} cycles, largest part {data['largest_part']}, "
+              f"largest shifted sum {data['largest_sum']}")
     if not args.cases:
         outputs[args.into / "cases.inc"] = table_text(rows)
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -359,10 +359,61 @@
         data = gen_cases.build(case)
         played = [s for s in case.symbols if s.played]
         n = np.arange(data["last"] + 1)
-        clipped = model.block_clipped(case.partitions, played, n, case.sum_shift, case.syncs)
+        clipped = model.block_clipped(case.partitions, played, n, case.shift, case.syncs)
         assert not clipped.any(), case.name
 
 
+# the reset value of SUM_SHIFT and the case that plays at it
+
+def test_reset_shift_headroom():
+    limit = model.part_limit(model.SUM_SHIFT_RESET)
+    assert limit == 43689 and model.part_limit(1) == 10922 and model.part_limit(0) == EDGE_LEVEL
+    parts = np.full((6, 1), limit)
+    assert not model.sum6_clipped(parts, -parts, model.SUM_SHIFT_RESET).any()
+    assert model.sum6_clipped(parts + 1, parts, model.SUM_SHIFT_RESET).any()
+    assert model.sum6_clipped(parts, parts, 1).any()
+
+
+def test_reset_shift_case():
+    import gen_cases
+    case = gen_cases.case_reset_shift()
+    data = gen_cases.build(case)
+    limit = model.part_limit(model.SUM_SHIFT_RESET)
+    assert case.sum_shift is None and case.shift == model.SUM_SHIFT_RESET
+    assert all(address != gen_cases.SUM_SHIFT_ADDRESS for _, address, _ in data["regs"])
+    assert data["largest_part"] <= limit and data["largest_sum"] <= 32767
+    n = np.arange(data["last"] + 1)
+    assert model.block_clipped(case.partitions, case.symbols, n, 1).any()
+
+
+def test_reset_shift_levels_are_highest():
+    import gen_cases
+    case = gen_cases.case_reset_shift()
+    limit = model.part_limit(model.SUM_SHIFT_RESET)
+    n = np.arange(case.windows[-1][0] + case.windows[-1][1])
+    for symbol in case.symbols:
+        config = case.partitions[symbol.partition]
+        level = int(model.split_words(symbol.words[0])[0])
+        for step in (0, 1):
+            carrier = model.Symbol(0, 0, 0, gen_cases.carrier_symbol(config.size, level + step))
+            real, imag = model.partition_output(config, [carrier], n)
+            assert (max(np.abs(real).max(), np.abs(imag).max()) <= limit) == (step == 0)
+
+
+def test_reset_shift_check_detects_clip():
+    import gen_cases
+    limit = model.part_limit(model.SUM_SHIFT_RESET)
+    for name, value, reason in (("sum_shift", 1, "clipped"), ("part_limit", limit - 1, "over")):
+        case = gen_cases.case_reset_shift()
+        setattr(case, name, value)
+        try:
+            gen_cases.build(case)
+        except RuntimeError as error:
+            assert reason in str(error)
+        else:
+            raise AssertionError(f"the case passed with {name} {value}")
+
+
 # the clip run of the testbench: six equal partitions at 60 kHz and 256 points, each playing a
 # constant carrier through an unscaled transform and a filter of DC gain 1, shifted by 240 kHz;
 # the level of slot 0 clips the sum, that of slot 1 keeps its peaks one step inside the range
diff -ruN a/model/txdfe_model.py b/model/txdfe_model.py
--- a/model/txdfe_model.py
+++ b/model/txdfe_model.py
@@ -18,6 +18,10 @@
 T_ALIGN = 99300
 T_OUT = 99313
 
+# register values at reset
+BLOCK_ID = 0x7D5E0602
+SUM_SHIFT_RESET = 3
+
 # subband numerologies: (mu, N) -> cycles per subband sample
 SUPPORTED = {
     (0, 512): 192,
@@ -361,6 +365,11 @@
     return sat16(real), sat16(imag)
 
 
+def part_limit(shift, parts=6):
+    """Largest part magnitude for which no sum of the parts can clip at the shift."""
+    return ((32767 << shift) + (1 << shift >> 1) - 1) // parts
+
+
 def outside16(value):
     value = as_array(value)
     return (value < -32768) | (value > 32767)
@@ -536,7 +545,7 @@
     return np.array(real_parts), np.array(imag_parts)
 
 
-def block_output(partitions, symbols, n, sum_shift=1, syncs=(0,), fir_mults=FIR_MULTS):
+def block_output(partitions, symbols, n, sum_shift=SUM_SHIFT_RESET, syncs=(0,), fir_mults=FIR_MULTS):
     """Top output (smp_i, smp_q) for output sample numbers n (array).
 
     syncs lists the half subframes, counted from the first sym_sync, at which a
@@ -545,7 +554,7 @@
     return sum6(*block_parts(partitions, symbols, n, syncs, fir_mults), sum_shift)
 
 
-def block_clipped(partitions, symbols, n, sum_shift=1, syncs=(0,), fir_mults=FIR_MULTS):
+def block_clipped(partitions, symbols, n, sum_shift=SUM_SHIFT_RESET, syncs=(0,), fir_mults=FIR_MULTS):
     """Clipped flag of the top output for output sample numbers n, which sets ERROR[19]."""
     return sum6_clipped(*block_parts(partitions, symbols, n, syncs, fir_mults), sum_shift)
 
diff -ruN a/rtl/top/reg_bank.sv b/rtl/top/reg_bank.sv
--- a/rtl/top/reg_bank.sv
+++ b/rtl/top/reg_bank.sv
@@ -146,7 +146,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       run <= 1'b0;
-      sum_shift <= 2'd1;
+      sum_shift <= 2'd3;
       synth_pending <= '0;
       synth_active <= '0;
     end else begin
@@ -265,7 +265,7 @@
 
   revision_ties #(
     .WIDTH(8),
-    .VALUE(8'h01)
+    .VALUE(8'h02)
   ) u_revision (
     .value(revision)
   );
diff -ruN a/tb/txdfe_tb.sv b/tb/txdfe_tb.sv
--- a/tb/txdfe_tb.sv
+++ b/tb/txdfe_tb.sv
@@ -6,7 +6,7 @@
   localparam int T_OUT = 99313;
   localparam int HALF_SUBFRAME_CYCLES = 737280;
   localparam int HALF_SUBFRAME_OUTPUTS = 245760;
-  localparam logic [31:0] ID_VALUE = 32'h7D5E0601;
+  localparam logic [31:0] ID_VALUE = 32'h7D5E0602;
   localparam int RESET_CLK_CYCLES = 16;
   localparam int RESET_HCLK_CYCLES = 8;
   localparam int FREE_HOLD_CYCLES = 32;
@@ -429,8 +429,10 @@
   int          early_stall = 0;
   logic        hclk_sweep_done = 1'b0;
 
+  string       case_folder = "tests/cases";
+
   function automatic string case_file(input string name);
-    return {"tests/cases/", case_name, "/", name};
+    return {case_folder, "/", case_name, "/", name};
   endfunction
 
   task automatic load_case();
@@ -871,7 +873,7 @@
     reg_expect(REG_CTRL, 32'h0);
     reg_expect(REG_ERROR, 32'h0);
     reg_expect(REG_TIME, 32'h0);
-    reg_expect(REG_SUM_SHIFT, 32'h1);
+    reg_expect(REG_SUM_SHIFT, 32'h3);
     reg_expect(REG_SYNTH, 32'h0);
     for (int k = 0; k < 6; k++) begin
       reg_expect(reg_mode(k), 32'h0);
@@ -1337,7 +1339,7 @@
 
   task automatic check_reset_values();
     reg_expect(REG_CTRL, 32'h0);
-    reg_expect(REG_SUM_SHIFT, 32'h1);
+    reg_expect(REG_SUM_SHIFT, 32'h3);
     reg_expect(REG_SYNTH, 32'h0);
     reg_expect(REG_ERROR, 32'h0);
     reg_expect(REG_STATUS, 32'h0, 32'hFDFF_F000);
@@ -1950,6 +1952,7 @@
       case_name = "none";
     if ($value$plusargs("case=%s", text))
       case_name = text;
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("last=%d", stop_sample));
     void'($value$plusargs("halves=%d", halves));
     $display("test %s, case %s, clk %0d ps, hclk %0d ps", test_name, case_name, clk_period_ps, hclk_period_ps);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -5,7 +5,9 @@
 its runs play (see the document "txdfe verification"). The files are generated
 by ``model/gen_cases.py`` from the reference model and must not be edited by
 hand. Each generated file starts with a ``//`` comment line that names the
-generator and the case, which ``$readmemh`` skips.
+generator and the case, which ``$readmemh`` skips. The testbench reads the
+cases from ``tests/cases`` under the project root, or from the folder that
+``+cases`` names.
 
 Files of a case
 ---------------
@@ -88,6 +90,7 @@
 #. Issue every ``regs.hex`` record whose ``when`` is 0xFFFFFFFF, in file order.
    These are the setup writes (``SUM_SHIFT``, ``MODE`` of all six partitions,
    then ``NCO``, ``SCALE`` and ``FILTER`` of the enabled ones, and ``SYNTH``).
+   A case without a ``SUM_SHIFT`` write plays at its reset value.
 #. Poll ``SYNTH`` until it reads 0, so that every requested filter has its swap
    requested.
 #. Write ``CTRL`` = 1, and then pulse ``sym_sync`` for one cycle.
@@ -212,4 +215,17 @@
 checked samples are 0 to 999 and 2,000 to 4,999, and the run passes
 ``+last=4999``.
 
+``reset_shift`` never writes ``SUM_SHIFT``, so the sum is shifted by its reset
+value of 3. All six partitions run at 30.72 Msps, each with one symbol in slot 0
+that holds only subcarrier 0, with equal I and Q. An unscaled transform makes it
+a constant level, and a filter of bandwidth 0x1000 and length 2 barely
+overshoots where the level starts. Partition *k* gets the NCO word 16 +
+128·\ *k*, so the six phases agree at every 256th output sample, and at each of
+these samples the parts add in phase. For each partition the generator takes the
+largest level at which its part stays within 43,689, the largest part for which
+no sum of six can clip at a shift of 3. The largest part is 43,689, and the
+largest shifted sum is 32,766 (Q at sample 256). At a reset value of 0, 1 or 2
+the model clips 1,742, 749 or 523 of the 3,000 checked samples. The checked
+samples are 0 to 2,999, and the run passes ``+last=2999``.
+
 .. include:: cases.inc
diff -ruN a/tests/cases/cases.inc b/tests/cases/cases.inc
--- a/tests/cases/cases.inc
+++ b/tests/cases/cases.inc
@@ -39,3 +39,9 @@
      - 4,000
      - 4,999
      - 114,310
+   * - ``reset_shift``
+     - six subbands at 30.72 Msps with SUM_SHIFT left at its reset value, each a carrier at the largest level for which six parts cannot clip there, in phase every 256 samples
+     - 4,608
+     - 3,000
+     - 2,999
+     - 108,310
diff -ruN a/tests/xprop/txdfe_xprop_tb.sv b/tests/xprop/txdfe_xprop_tb.sv
--- a/tests/xprop/txdfe_xprop_tb.sv
+++ b/tests/xprop/txdfe_xprop_tb.sv
@@ -6,7 +6,7 @@
   localparam int RESET_HCLK_CYCLES = 8;
   localparam int RUN_CLK_CYCLES = 3000;
   localparam int WAIT_LIMIT = 256;
-  localparam logic [31:0] ID_VALUE = 32'h7D5E0601;
+  localparam logic [31:0] ID_VALUE = 32'h7D5E0602;
   localparam realtime DRIVE_DELAY = 0.001;
 
   logic        clk = 1'b0;
