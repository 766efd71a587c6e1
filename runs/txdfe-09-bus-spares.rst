Top with spare bus repeaters: the routed repair's setup margin
==============================================================

Release 3.0's top was built from synthesis to the final stage with the
alignment check in the RTL and the new spare groups along the buses (20 groups
of four ``BUFx3`` SLVT buffers, an inverter pair and ties in the band, the hub
strip and the channels that the buses take). The partition was rebuilt from the
same files alongside and its final DEF is 2.1's (sha256 ``a0e06674…``).

The first build missed setup by 2.8 ps in the final stage, on one segment of
the symbol bus:

.. code-block:: text

   sym    station b to p2 p5              -2.8      91.6

   u_sta_b_sym.g_skid.main_data[10]$_DFFE_PP_/CLK    523.09
   ... 11 buffers and an inverter in the hub's south region ...
   u_subband2/sym_data[10]                            954.44   required 951.64   slack -2.80

The segment runs from station b in the band to the pins of partitions 2 and 5.
The inverter that restores the polarity after the station's QN output drives
both partitions. Global placement puts it between them at the hub's west edge
(x = 599 um, 190 um east of station b), where it joins the hub's region, and the
branch to partition 2 then climbs the east channel. That route was also taken in
release 2.1 (+57.9 ps there). With the check's registers in the hub region it
lost 23 ps at placement (+32.1 ps against +55.5 ps in a trial on 2.2's RTL with
the same spares).

The routed repair had met the path: the stage's own report gave +6.8 ps before
the final stage. The repair times the wires with the router's extraction, and the
final stage (and the sign-off) with the extractor of the sign-off rules, which
gives long bus wires more delay. The difference on this path was 9.6 ps. Joining
every cell that drives only partition pins to its driver's region removed the
detour (+33.7 ps on the segment) but pushed the symbol inputs into ``u_steer``
to -8.4 ps, so it was not kept.

Fix: the top's routed repair takes a setup margin of its own
(``ROUTED_SETUP_MARGIN`` in the top's settings, used by ``flow/common/eco.tcl``;
the partition keeps ``SETUP_MARGIN``, 5 ps, and its layout is unchanged). At
15 ps the repair reached +15.3 ps on its own extraction and +1.1 ps in the final
stage, a gap of 14.2 ps, and flat timing gave +0.0 ps. The margin was then set to
25 ps, the measured gap with 10 ps left for the sign-off's own timing.

.. list-table::
   :header-rows: 1

   * - routed setup margin
     - repair's report (ps)
     - final stage, setup / hold (ps)
     - flat, setup SS / hold FF (ps)
     - cells
     - SLVT
   * - 5 (as the partition)
     - +6.8
     - -2.8 / +10.1
     - -4.0 / +8.6
     - 22,236
     - 17.7%
   * - 15
     - +15.3
     - +1.1 / +10.1
     - +0.0 / +8.6
     - 22,243
     - 17.8%
   * - 25
     - +26.3
     - +12.6 / +10.1
     - +11.4 / +8.6
     - 22,239
     - 18.1%

At 25 ps the global route leaves 5 tracks over on 5 edges, none short of
tracks, and the router reports no violation. Flat scan shift gives +2,608.7 ps
setup and +12.1 ps hold at FF; the clock across both levels has an insertion of
554.1 ps and a skew of 72.6 ps at SS (limits 650 and 120 ps). The bus spares'
table of the final stage:

.. code-block:: text

   bus groups 20 cells 160
   bus, kind                      cells farthest um  cell
   every bus                       6130        53.5  rebuffer2460

Not run here: the sign-off command, equivalence and the project's simulations of
the routed netlist; they ran in the release run (:doc:`release-3.0`).
