txdfe_eco1-01: first ECO runs and the trial sign-off
=====================================================

The ECO of release 1.1 was brought up stage by stage on the released top
(``02242af``'s final database), each run judged at the stage that it changed.
The figures come from the ECO's own reports and from one trial run of
``signoff run signoff/txdfe_eco1.toml`` on the layout before the last fix.

Cones
-----

The patched synthesis has 14,686 cells. Random values alone found the two new
registers but missed the changed read path of ``rdata[19]``, whose new term is
reached only when the ``ERROR`` address is decoded. Registers whose cone reaches
a new register are now proved with z3, which found it. Reused nets are proved
equal as well, and the nearest of several equal nets is taken.

::

   registers changed 1 added 2 removed 0 outputs changed 0 cells copied 25 nets reused 44

Routing
-------

In the first scratch route the two clock leaf nets that gained a register were
held as special wiring, because the edit listed only nets of type SIGNAL. The
router reported them open (``2 signal net(s) marked special stay as they are:
open``). Clock nets whose pins change are now routed too.

The router then left 11 violations on M2 after three rounds, all between a new
cell and held wires of other nets that ran over the fill which the new cell
replaced. Signal nets with M1 wires or vias within 0.1 um of a new cell are now
routed again with the touched nets, and clock wires are avoided when sites are
chosen. With a 0.02 um margin 8 violations were left; at 0.1 um the route closed
with none.

.. list-table::
   :header-rows: 1

   * - run
     - nets routed
     - violations left
   * - only the pin-changed signal nets
     - 79
     - 11 (two clock leaves open)
   * - with clock nets, M1 and M2 within 0.1 um
     - 158
     - 0
   * - with clock nets, M1 within 0.02 um
     - 87
     - 8
   * - with clock nets, M1 within 0.1 um
     - 131
     - 0

Timing
------

The compare reuses sum bits of the released adder, some of them sum outputs of
``FAx1`` cells. Three new loads on one of them (``_25870_``, 4.0 fF, 118 ps
slew) cost ``sum6``'s output registers 56 ps at the router's timer (``smp_i``
from +75.7 to +19.5 ps), and the new ``sum_clipped`` path ended at -13.3 ps.

A tapped net with under 100 ps of setup slack in the release now gives its new
loads to one ``BUFx2`` beside its driver (8 buffers). The first version read
the slack after the edit, with unplaced cells, and buffered 46 nets including
two clock leaves; slack is now read before any edit, and only signal nets are
tapped. ``sum_clipped`` was then at -1.2 ps, and the repair stage moved the new
cells on that path one threshold flavour faster (8 swaps), which left +35.1 ps
on ``u_sum6`` at the router's timer, with no change to any start cell.

Trial sign-off
--------------

The trial run passed 26 checks, among them frozen, equiv, rtl, slack (setup
+11.2 ps SS, hold +10.3 ps FF), clocks, drc, lvs and the bench. It failed:

::

   FAIL  parasitics   ... 5 of 22959 loaded nets have no or partial parasitics (unrouted or open?):
         _00435_, clknet_leaf_3_clk_trunk_east2_net, eco1_error_q_19_, eco1_net0, net7885
   ERROR power        ... the parasitics do not fit the layout
         (instance u_reg_bank.error_q\[19\]$_SDFF_PP0_:SI not found)
   ERROR ir           (the same)
   FAIL  levels       build/signoff/subband/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for txdfe_eco1

The five nets are those of the new ``error_q[19]`` register. The edit created it
under its plain name, while the netlist reader stores the brackets of a
register's name escaped, so the DEF and the SPEF named it as a bus bit and the
parasitics did not meet the instance. The edit now escapes them (the DEF reads
``u_reg_bank.error_q\[19\]$_SDFF_PP0_`` as for ``error_q[18]``). ``levels`` read
an old failing run of the partition in the working build, and ``record`` needs
the recorded run; both are met by ``make signoff SIGNOFF_RECORD=1``, which signs
off the partition first.

The frozen check gave ``cells_added=35 cells_removed=5 cells_resized=0
cells_moved=0 nets_rerouted=133``, which set the configuration's goal on nets
routed again (at most 133). Fill cells displaced by new cells are not counted.
