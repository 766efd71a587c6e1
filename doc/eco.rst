ECO flow
========

Release 1.1
-----------

A change after release is made on the released top's routed database, so that
the partitions, the floorplan, the clock tree and every untouched wire stay as
signed off. The released RTL, scripts and constraints are never edited. The
change to RTL, testbench and model is a patch in ``eco/``, which make applies to
a copy of ``rtl/``, ``tb/`` and ``model/`` under ``build/eco1/src``, and
``make`` still rebuilds the release's final DEF of both levels byte for byte.
Release 1.1 (the clipped-sum flag, ``ERROR[19]``) was the first such change, and
its scripts were ``flow/txdfe/eco1``.

Release 2.0 folded the flag into the RTL, testbench and model and rebuilt both
levels from synthesis, so the ECO flow, its patch, its design file and its
sign-off configuration (``signoff/txdfe_eco1.toml``) left the tree: they change
release 1.0's routed top, which 2.0 replaces. This document describes the flow as
it stands at 85b2acd, where ``make eco1`` and ``make signoff`` still build and
sign off release 1.1; the run records :doc:`../runs/txdfe_eco1-01-trial` and
:doc:`../runs/release-1.1` keep its results.

Stages of release 1.1
~~~~~~~~~~~~~~~~~~~~~

``make eco1`` builds the release's top if needed, synthesizes the patched RTL
(``build/txdfe_eco1/1_synth.v``) and runs these stages up to the final one,
each redone when the content of its inputs changes. ``make eco1-gds`` adds the
GDS, which takes the partition's GDS from the sign-off build.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - cones
     - Both netlists are simulated with equal random values on every register,
       input port and partition output. A register whose next state differs,
       or which the release lacks, is changed, and equal values are proved
       with an SMT solver (z3) before they count, since an address decode is
       seldom reached by random values. Each changed register's fan-in cone is
       copied from the patched synthesis back to the first nets that the
       released layout already carries, proved equal, taking the nearest of
       several. The patch is written as Tcl lists.
   * - edit
     - The new cells and registers are created and connected; each new
       register becomes its scan twin. The read path cells that only the old
       data input of a changed register used are removed. A tapped net with
       under 100 ps of setup slack in the release gives its new loads to one
       buffer beside its driver. Each new register takes the clock leaf net
       of a named register and is traced back to the ``clk`` port, failing on
       a clock gate. It joins a ``clk`` scan chain beside that register, a
       different chain for each. New cells are placed in free sites of
       ``hub_south`` near the pins that they connect, away from the clock
       nets' lowest wires, displacing only fill; the start cells are locked
       and the new cells joined to the region for the legalization, and a new
       cell outside the region fails the stage. Nets whose pins changed, and
       signal nets whose M1 wires come within 0.1 um of a new cell, lose their
       wires.
   * - route
     - A scratch session reads the edited DEF and makes every other net
       special wiring, shape for shape, so that the router keeps it. The
       touched nets are routed globally and in detail, and their wiring is
       spliced into the edited DEF.
   * - load, repair
     - The spliced DEF becomes a database and is extracted. A path under a
       10 ps margin that runs through new cells gets each of them one
       threshold flavour faster, which keeps their layout and wires.
   * - final, gds
     - The release's final stage runs unchanged on the result: extraction,
       timing, clock and tap reports, the router's rule check, and the
       netlist, DEF and SPEF; then the GDS merge.

Checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~

``make eco1-check`` checks the final layout: every new cell inside
``hub_south``, each new register's clock free of clock gates, and every clock
net's wiring equal to the release's but the two leaf nets that gained a
register. ``make eco1-check-negative`` gives each of the three checks a damaged
copy (a new cell 40 um west of the region, the clipped-sum register clocked
behind the synthesizer's clock gate, a moved trunk wire), which it must fail.

The sign-off configuration ``signoff/txdfe_eco1.toml`` includes the top's
locked limits unchanged. Its ``[frozen]`` table starts from the release's
final DEF and keeps ports, pins, pin order, outline, placement and clock tree,
with the two new registers and the five removed read path cells listed as
exceptions. Its own goals hold the cells moved at 0, the cells added between 30
and 60, and the nets routed again at most at the trial run's count. Equivalence
is proved against the patched RTL's synthesis, and the patched testbench runs on
the patched RTL. ``make signoff`` signs off the partition, the release's top
and then the ECO, with the project's own checks on both layouts.

The slack of the touched paths on the release and after the ECO is written by
``make -f flow/txdfe/eco1/stages.mk touched`` into
``build/txdfe_eco1/reports/eco1_touched.txt``.

Release 2.2
-----------

Release 2.2 is a metal-only change of release 2.1's routed top. It resets
``SUM_SHIFT`` to 3 and steps the revision field of ``ID`` to 0x02, and it uses
only the spare groups and the revision tie pairs that 2.1 placed. No cell is
added, removed, moved or resized, and the partition is 2.1's, untouched. The
patch is ``eco/release-2.2.patch``, which ``make eco2-src`` applies to a copy
under ``build/eco2/src`` (``flow/txdfe/eco2/patch.mk``). The layout's scripts are
in ``flow/txdfe/eco2`` and its targets in ``flow/txdfe/eco2/layout.mk``.

Release 3.0 folded the change into the RTL, testbench and model and builds a new
top from synthesis, so the ECO's patch, scripts, design file and sign-off
configuration (``signoff/txdfe_eco2.toml``) left the tree, as release 1.1's did
at 2.0. This section describes the flow as it stands at df082da, where the
release was signed off, and at 1d119e2, where ``make signoff`` built and signed
it off again; :doc:`../runs/txdfe_eco2-02-layout` and :doc:`../runs/release-2.2`
keep its results.

Stages of release 2.2
~~~~~~~~~~~~~~~~~~~~~

``make eco2`` builds release 2.1's top if needed and runs these stages into
``build/txdfe_eco2``, each saving its result and redone when the content of its
inputs changes (``flow/txdfe/eco2/stages.mk``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - synth
     - The patched RTL is synthesized onto the spare kinds of ``SPARE_GROUP``,
       the two register kinds that the top needs (``DFFHQNx1`` and
       ``DFFASRHQNx1``) and the macros. Registers are paired with the
       release's, never mapped onto spares, so their kind does not matter.
   * - cones
     - Registers are paired by their RTL name without the suffix that
       synthesis adds, since that suffix encodes the reset value
       (``u_reg_bank.sum_shift[1]$_SDFFE_PP0P_`` becomes ``...PP1P_``). A
       register added or removed fails the stage, and so does a changed
       register other than ``ECO2_CHANGED``. Each revision bit whose connected
       tie differs in the patched netlist is set first. Both netlists are then
       simulated with equal random values, and a register whose next state
       still differs is changed. Its new data input is searched for as one
       gate of spare kinds, with inverters where needed, over two nets of the
       old data input's cone (the old data net among them), proved with z3.
       The search weighs each cell as 20 um of wire, the distance of the
       nets' drivers from the register, and 100 um for a net that is wired on
       M5 to M7. Each net is then moved to its nearest proved copy, such as a
       nearer buffer of the reset tree. Where no such gate exists, the new
       cone is copied back to the first nets that the release carries, as in
       release 1.1.
   * - edit
     - Each new gate takes the nearest free spare of its kind, that is one
       whose inputs are all held by spare ties and whose output is open. For a
       patch of up to four cells, the five nearest spares of each kind are
       tried together and the set with the least wire is kept. The spare's
       inputs leave their tie nets for the logic. The changed register keeps
       its cell, clock and scan chain, and only its data pin moves. Logic that
       only the old data input used is replaced: its output is opened and its
       inputs are tied low by the nearest spare group, and the cell stays in
       place. A revision bit's net, with its loads and its name, is driven by
       the other tie of its pair, which gives the first tie its open net.
       ``dont_touch`` is lifted for the edit and set again.
   * - route
     - A scratch session reads the edited DEF and makes every other net
       special wiring, shape for shape, so that the router keeps it. The
       changed nets are routed on M2 to M4, or up to the lowest pin shape of
       a partition pin that one of them reaches, and their wiring is spliced
       into the edited DEF. ``reports/eco2_route_layers.txt`` gives each
       net's wire length and layers before and after.
   * - load, final, gds
     - The spliced DEF becomes the stage database ``9_eco.odb``, and the
       release's final stage and GDS merge run on it unchanged.

The edit's report (``reports/eco2_edit.txt``) lists the spares used with their
kind, group and distance from the cells that each connects, the cells replaced,
the nets removed and routed again, and the free logic spares of each group used;
``reports/eco2_spares_left.txt`` gives every group's count. ``make
eco2-touched`` writes the slack of the touched paths on the release and after
the ECO (setup at SS, hold at FF, in OpenSTA on each final netlist and SPEF):
the changed registers, the read registers of ``rdata`` and the worst path
through each routed net. Tie nets carry no timed path. ``make eco2-picture``
draws the ECO's area with the used spares and the routed nets highlighted.

A touched path that fails timing may only take another spare, such as a spare
buffer, or another route. No repair stage runs, because every other remedy
adds, moves or resizes a cell.

Checks of release 2.2
~~~~~~~~~~~~~~~~~~~~~

``make eco2-check`` checks the final layout with two scripts. The first reads
the database: every spare that the edit used has the prefix ``spare_``, is of the
kind that the patch names and drives its loads, every net of the patch is driven
by one of them, no other spare but a tie drives anything, and each revision pair
abuts in one row with exactly one tie connected, the high one where
``ECO2_REVISION`` (0x02) has a 1. The second compares the final DEF with
release 2.1's: every cell with its master and place, and the wiring and sinks of
every clock net. ``make eco2-check-negative`` gives each fault a damaged copy,
which must fail: a used spare renamed, one of another kind, an unused spare on a
used spare's net, a revision tie one site from its partner, bit 0's loads on its
other tie, a moved cell, a cell of another size and a moved trunk wire.

Release 2.1's spare checks fail on a spare in use: the spare report of every
stage, the floorplan check and the chain walk of the scan check. The edit writes
the spares that it used, and any spare tie that holds replaced logic, to
``eco/spares_used.txt``, and the ECO's final stage and its checks pass that file
as ``SPARES_USED``. A spare that the file names is then counted as used by the
ECO, and any other spare in use still fails (``make check-spares-negative``).

The sign-off configuration ``signoff/txdfe_eco2.toml`` includes the top's locked
limits. Its ``[frozen]`` table starts from release 2.1's final DEF and keeps the
base layers (the same cells in the same places, fill too), placement, ports,
pins and outline, and the layers that the ECO's wires do not use, V4 to M9. M1
changes, because the new vias on the spares' pins reach it. Its goals hold
the cells added, removed, moved and resized at 0 and the nets routed again at
the trial run's count. Equivalence is proved against the patched RTL's synthesis
onto the spares, and the patched bench runs on the patched RTL. ``make signoff``
signs off the partition, release 2.1's top and then the ECO, with the project's
own checks on the ECO's layout (flat timing, the clock, scan shift, the
four-state run, stages and channels, floorplan and SLVT share).

The trial run and its figures are recorded in :doc:`../runs/txdfe_eco2-02-layout`.
