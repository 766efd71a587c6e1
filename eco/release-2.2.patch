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
