Station b's symbol drivers and the hub entry
============================================

In release 3.0 the top's worst setup path was the symbol word from station b to
partitions 2 and 5 (+12.6 ps at SS). Synthesis gives each bit one inverter after
the station register's QN, and that inverter drove both partitions. Global
placement put it between its two loads, at the west edge of the hub's region
(x = 599 um, 190 um east of the station), so each bit ran east along the band to
the hub and came back west to partition 5 and up the east channel to partition
2.

Fix
---

``flow/txdfe/station_drivers.tcl`` runs before the regions are made. It finds
every register of ``u_sta_b_sym`` by query, follows each output to the
inverters that it drives, and splits an inverter whose loads are pins of two or
more partitions into one inverter for each partition (``u_sta_b_drive_*``). The
station's own logic stays on the original inverter. The new inverters carry the
station's prefix, so they join the station's region like its registers. The
placement log reads ``station b: 40 symbol drivers split into 80, one for each
partition``, and in the final DEF the 80 drivers stand at x = 401.0 to 408.0 um,
inside the station's region (390.3 to 410.3 um).

Results
-------

Figures from the final stage (OpenROAD's extraction, sta at SS and FF) of the
trial top built at ``0f64a5c`` with the routed repair margin of release 3.0
(25 ps), beside release 3.0's final layout. The steer inputs are the paths from
the symbol input ports into ``u_steer``, which went to -8.4 ps when release 3.0
tried to join such drivers to their driver's region.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - station drivers
   * - station b to p2 p5, setup / hold (ps)
     - +12.6 / +91.6
     - +67.7 / +88.1
   * - steer inputs, setup SS / hold FF (ps)
     - +26.9 / +14.6
     - +24.7 / +14.5
   * - top, setup / hold (ps)
     - +12.6 / +10.1
     - +11.8 / +10.4
   * - worst setup path
     - station b to ``u_subband2/sym_data[20]``
     - ``u_reset_hub.stage2`` to ``u_cw_arbiter.u_word_gate.u_icg``
   * - first global route, overflow (tracks)
     - 5 on 5 edges
     - 0
   * - after the repair's reroute (tracks)
     - 3 on 3 edges
     - 0
   * - wires across the hub entry (x = 597 um), M2 / M4 / M6
     - 128 / 171 / 102
     - 90 / 134 / 75
   * - tightest global route area
     - (596.2, 22.8), 93%
     - (409.3, 22.8), 91%

Hub entry congestion
--------------------

Release 3.0's first global route left five gcell edges one track over the
router's adjusted capacity, four of them at the top of the band where it meets
the hub (x = 596.8 to 597.9 um, y = 24.5 to 25.7 um) and one east of station b.
Each held 14 to 24 nets. Traced back through their buffers, the nets were the
write bus leaving the hub, the sample and status buses of station b entering it,
and the station's symbol word on its detour. Every one of the five edges held
one symbol wire of the detour, and the band's cut at the hub entry crossed 401
wires on M2, M4 and M6. With the drivers at the station the cut crosses 299, and
the first global route and the reroute after the repair on the global routes
end with no edge over the adjusted capacity. The tightest area is now at the
east edge of station b.

Not checked here
----------------

The trial kept release 3.0's routed repair margin. The margin, the coupling
estimate on the buses and the layout that was signed off are recorded in
:doc:`txdfe-11-extraction` and :doc:`release-3.1`.
