ECO flow
========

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

Stages
------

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

Checks
------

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
