checks 02: the floorplan check holds each level's outline
=========================================================

The limits now hold each level's die area, width and height as fixed at RTL
freeze, and ``scripts/check_floorplan.tcl`` holds the width and height too, from
``OUTLINE_WIDTH`` and ``OUTLINE_HEIGHT`` in each level's settings.

On the placed partition and top of commit 32f9eb1:

.. code-block:: text

   make check-floorplan-subband   pass: outline 192.780 by 141.480 um, 27274.5 um2
   make check-floorplan-txdfe     pass: outline 637.416 by 318.600 um, 203080.7 um2

A copy of the partition's placed DEF with its outline turned (``DIEAREA`` of
141.48 by 192.78 um), given as ``CHECK_DEF``, fails it:

.. code-block:: text

   FAIL: outline 141.480 by 192.780 um, not 192.78 by 141.48 um
   check_floorplan: 16 failures

The other 15 failures of that run are pins that the turned outline leaves behind
a macro, which the check finds as well.
