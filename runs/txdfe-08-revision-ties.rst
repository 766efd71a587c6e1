txdfe 08: the revision field's tie pairs through synthesis and layout
=====================================================================

``ID`` bits 7:0 now come from ``revision_ties``, a tie-high and a tie-low cell for
each bit with one of them connected. The top was synthesized and placed twice from
the same RTL, once without and once with ``DONT_TOUCH_INSTANCES`` set to
``u_reg_bank.u_revision``, each into its own build folder. Both runs read release
2.0's partition views.

Without the setting, synthesis kept only the eight connected ties, because nothing
reads an open partner. The placement's tie repair then removed all eight and
served their loads from ties of its own. The layout tool's messages are kept in
``tools/revision-ties-01.txt``.

With the setting, synthesis keeps all 16 cells, and each connected tie drives the
read multiplexer into ``u_reg_bank.rdata[i]``, so no constant of the revision is
folded into the logic. The floorplan marks the cells and their output nets
``dont_touch``, and all 16 keep their names and nets through ``5_place.v`` and
``10_final.v``. The repair now warns at each stage that two ties (bits 0 and 7,
with two loads each) were left as they are, which is intended.

.. list-table::
   :header-rows: 1

   * - figure
     - without
     - with
   * - revision ties in ``1_synth.v``
     - 8
     - 16
   * - revision ties in ``5_place.v``
     - 0
     - 16
   * - synthesized cells
     - 14,635
     - 14,953
   * - placed cells, setup WNS
     - 17,690, 14.7 ps
     - 18,046, 0.7 ps

The top with the setting was taken on through the final stage. Setup WNS is
3.4 ps and hold WNS 10.2 ps, the routed design has no DRC violation, and the flow
gate, equivalence of the synthesized and the final netlists, the scan shift and
the floorplan and early sign-off checks pass. The bench passes unchanged, with
``ID`` read as 0x7D5E0601.

The pairs do not abut yet. Global placement put each connected tie beside its
read logic and the eight open partners in a group about 110 um away (107.4 to
112.3 um apart per pair in ``5_place.def``), so a change of one bit would need a
long new route. The pair placement and its check on the routed top were not run.
