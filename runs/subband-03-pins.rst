subband 03: pins behind the south-edge macros
=============================================

The core was moved 1.08 um inside the die so that the M1, M2 and M5 supply shapes
stop short of the edge and only the M6 straps become supply pins. The macros on the
south edge then started at y = 2.16 um, above the pin script's test for a macro
that stands on the edge (within 1 um of the core's bottom), so the script spread
the 141 ports over the whole edge, under the first symbol buffer and the history
macros.

``scripts/check_floorplan.tcl`` had no rule for this and passed. A rule was added
that fails every signal pin within the halo of a macro that stands on the pin's
edge. On the saved DEF it failed:

.. code-block:: text

   FAIL: pin sym_valid stands behind u_symbol_path.u_buffer.g_buffer\[0\].u_even.u_macro
   FAIL: pin sym_tag[7] stands behind u_symbol_path.u_buffer.g_buffer\[0\].u_even.u_macro
   ...
   check_floorplan: 43 failures

The pin script now takes a macro as standing on the edge when it starts within one
halo (2.16 um) of the core's bottom. The pins run from 20.4 um to 146.1 um, and the
check passes:

.. code-block:: text

   pass: utilization 60.8% (limit 62%)
   pass: no row or cell within 2.16 um of 8 macros
   pass: 143 pins on their edges and layers
   pass: supply grid within M6
   pass: 7506 scan flops on 4 chains of 1876 1877 1876 1877
   check_floorplan: all passed

Placed timing was unchanged (setup WNS 11.7 ps, TNS 0).
