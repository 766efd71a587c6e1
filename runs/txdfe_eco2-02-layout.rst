txdfe_eco2-02: the metal-only ECO of release 2.2 on release 2.1's top
=====================================================================

``make eco2`` took release 2.1's routed top (both levels built from this tree,
15 spare groups of 14 cells at the top and eight abutting revision pairs) and
ran the ECO's stages in 52 s. The layout's figures below come from that run.
The sign-off trial is ``signoff run signoff/txdfe_eco2.toml --only
frozen,equiv,rtl``, and a second partial run (structure, electrical,
parasitics, slack, routing, clocks) judged an ECO layout whose final DEF has
the same SHA-256 (``a6f4d279a95f...``), built from a merge of the same sources in
a scratch copy.

The scripts were first brought up on stand-in tops: release 2.0's top and the
revision ties' trial top, each with eight spare groups put over fill cells by a
scratch script that is not kept. Those runs found the faults listed under
"Bring-up" below.

Patch
-----

The patched RTL was synthesized onto the spare kinds, the two register kinds
and the macros (21,842 cells, 3,478 registers; its timing is not used). The cones stage paired every
register by its RTL name, found one changed register and the two revision bits,
and wrote the changed register's new data input as one spare XOR2:

::

   paired: u_reg_bank.sum_shift[1]$_SDFFE_PP0P_ as u_reg_bank.sum_shift[1]$_SDFFE_PP1P_
   revision bit 0: 1 loads from u_reg_bank.u_revision.g_bit[0].u_high to u_reg_bank.u_revision.g_bit[0].u_low
   revision bit 1: 1 loads from u_reg_bank.u_revision.g_bit[1].u_low to u_reg_bank.u_revision.g_bit[1].u_high
   u_reg_bank.sum_shift[1]: 1 spare cells over _06056_ and net1531, 16 forms tried
   registers paired 3478 renamed 1 changed 1: u_reg_bank.sum_shift[1]

``_06056_`` is the old data input, which is low whenever the reset is asserted,
and ``net1531`` is a copy of the synchronous reset near the register. Their
exclusive OR is therefore the old value with the reset value 1, as z3 proved.
The design review's NOR2 and inverter would serve as well, at one spare more.

Spares and routing
------------------

::

   spares used 1, with their distance from the cells that each connects:
     kind                   instance                 group                      um
     XOR2x1_ASAP7_75t_R     spare_g12_xor2           spare_g12_tielo          9.49
   cells replaced 0
   nets to route 6: u_reg_bank.u_revision.value\[0\], u_reg_bank.u_revision.value\[1\], spare_g12_low, _06056_, net1531, eco2_net0
   outputs left open on _15788_, _15793_
   spare groups 15, free logic spares a group 11 or 12

Each revision bit's net keeps its name and its load and is driven by the other
tie of its pair, whose open net goes to the first tie. The scratch session held
22,120 nets as special wiring and routed the six on M2 to M4 with no violation.

.. list-table::
   :header-rows: 1

   * - net
     - wire before (um)
     - wire after (um)
     - layers after
   * - ``u_reg_bank.u_revision.value[0]``
     - 0.32
     - 0.13
     - M3, V1, V2
   * - ``u_reg_bank.u_revision.value[1]``
     - 0.05
     - 0.22
     - M2, V1
   * - ``spare_g12_low``
     - 7.78
     - 7.79
     - M2 to M4
   * - ``_06056_``
     - 0.70
     - 9.27
     - M2 to M4
   * - ``net1531``
     - 8.66
     - 27.81
     - M2 to M4
   * - ``eco2_net0``
     -
     - 9.43
     - M2 to M4

Timing
------

The final stage gave the release's figures, setup +15.7 ps at SS and hold
+8.6 ps at FF, with no router violation and no open wire. The partial sign-off
run on the same layout passed structure, electrical, parasitics, slack
(``setup_slack_ns=0.015726 hold_slack_ns=0.008615``), routing and clocks. The
touched paths (``make eco2-touched``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - endpoints or net
     - setup 2.1
     - setup 2.2
     - hold 2.1
     - hold 2.2
   * - ``u_reg_bank.sum_shift[1]/D``
     - 196.9
     - 131.2
     - 68.4
     - 83.8
   * - ``u_reg_bank.sum_shift[0]/D``
     - 190.1
     - 190.1
     - 45.5
     - 45.5
   * - ``u_reg_bank.rdata[*]/D`` (32)
     - 62.0
     - 62.0
     - 42.9
     - 42.9
   * - through ``net1531``
     - 105.1
     - 96.3
     - 92.4
     - 96.8

The revision and tie nets carry no timed path.

Flat timing of both levels (``make flat-timing-eco2``) gave the same figures on
release 2.1's top and on the ECO's:

::

   func slow setup wns 14.0 ps tns 0.0 ps hold wns 24.0 ps tns 0.0 ps
   func fast setup wns 205.3 ps tns 0.0 ps hold wns 3.5 ps tns 0.0 ps
   scan_shift slow setup wns 2613.8 ps tns 0.0 ps hold wns 24.0 ps tns 0.0 ps
   scan_shift fast setup wns 2791.9 ps tns 0.0 ps hold wns 6.2 ps tns 0.0 ps

``make check-clock-eco2`` passed (insertion 556.8 ps and skew 56.8 ps at SS,
346.7 ps and 38.7 ps at FF).

Checks and sign-off trial
-------------------------

::

   pass: 1 spares used of 210, each of its kind; 8 revision pairs abut and read 0x02
   cells 148989: added 0, removed 0, resized 0, moved 0
   clock nets 330: changed 0, new 0

``make eco2-check-negative`` caught each damaged copy:

::

   caught register: FAIL: register u_reg_bank.run_again (u_reg_bank.run_again$_SDFFE_PP0P_) is new
   caught expect: FAIL: changed registers u_reg_bank.sum_shift[1], expected u_reg_bank.sum_shift[0]
   caught renamed: FAIL: spare spare_g12_xor2 is missing
   caught kind: FAIL: spare_g12_xor2 is a NAND2x1_ASAP7_75t_R, not a XOR2x1_ASAP7_75t_R
   caught live: FAIL: eco2_net0 is driven by spare_g0_buf, no spare that the ECO used
   caught apart: FAIL: revision bit 0: its ties do not abut
   caught bit: FAIL: revision reads 0x03, not 0x02
   caught moved: FAIL: 1 cells moved: FILLER_0_1000
   caught resized: FAIL: 1 cells resized: FILLER_0_1000
   caught clock: FAIL: clock net clk_trunk_root_net changed its wiring or sinks

The project's checks on the ECO's layout passed: equivalence of its netlist
with the patched RTL (the proof passed), the four-state runs, scan shift
(``SCAN PASS: 28 chains, 7344 shifts``), stages and channels, the floorplan
check (``15 spare groups of 210 cells, 1 used by an ECO``, every pair abutting)
and the SLVT share (14.1%).

::

   PASS  frozen       15 of 15 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          7 of 7 items passed, 185 s
         note: not a full proof: 97 of 11055 compare points rest on 20000 random cycles

The frozen figures were ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=6``, which set the goal on nets routed again, and the
layers V4 to M9 came out unchanged.

Bring-up
--------

On the stand-in tops the first patch was an XOR2 over a reset net 130 um away,
since the search ranked forms by their cells alone: the nets grew from 1.4 to
111.5 um. Forms are now ranked by their cells, weighed as 20 um of wire each,
and the distance of their nets. One stand-in's old data net ran on M5 to M7, so
the frozen check failed on those layers. The stages cannot keep them there,
because the register's data pin always leaves that net, but nets wired on M5 to
M7 now cost 100 um in the search. When the scratch script put spares on a stand-in, the
same routing session with M4 as the top layer stopped on a partition pin that
one of its nets reached only on M5, and the global router stopped there, so the top layer is now raised
to such a pin. The first frozen trial listed M1, whose
changes were the new vias on the spares' pins, and it was taken out of the kept
layers.

The spare checks of release 2.1 fail on a spare in use, which stopped the ECO's
final stage and failed its scan and floorplan checks. They now accept the
spares named in the ECO's ``eco/spares_used.txt`` and still fail on any other,
as ``make check-spares-negative`` shows on both levels.

The hand-off views of the ECO's top were built and checked against a sign-off
run of the slack check alone (``signoff run ... --only slack``), since the full
run's report did not exist yet:

::

   pass: txdfe timing: func setup SS 15.7 ps against 15.7 ps (+0.0) at u_coef_synth.u_sincos.p2b_low_s4[19]$_DFF_P_/D;
     hold FF 7.8 ps against 8.6 ps (-0.8) at u_sum6.smp_q[1]$_SDFF_PP0_/SI; margin 25 ps
   check_handoff: txdfe all passed

Not run: the ECO's full sign-off (bench, gate-level runs, power, drop, DRC and
LVS among them), and ``make signoff`` from a clean clone.
