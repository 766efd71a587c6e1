subband 01: first placement of the partition
============================================

The partition went through synthesis, floorplan, power grid, scan swap, global
placement, scan stitch and placement repair for the first time, with the full
RTL (42,600 synthesized cells, 7,508 registers) in the first outline of 183.06 um
by 135.0 um. Timing is placed timing at the slow corner with ideal clocks.

Before timing repair the partition missed by 74.9 ps. The worst endpoint was a
scan output in functional mode:

.. code-block:: text

   u_fir.u_history.newer_read[189]/QN    122.1 ps  (SDFHx1, 6.8 fF)
   load_slew2998 BUFx3                    89.5 ps
   output2950 BUFx3                       70.9 ps
   scan_out[3]                           282.9 ps, required 208.0, slack -74.9

The last flop of chain 3 stands beside the history macros, about 50 um from its
pin, and the 450 ps budget of the buses left it 208 ps. A scan port carries no
functional data, so its functional budget was cut to 200 ps, which leaves 458 ps
inside the partition, and the shift mode keeps its own 2 ns budget.

The other misses were logic paths without timing repair, the worst in the
multiplier array (``u_fir.u_mac``, -53.9 ps), the NCO (``u_nco``, -40.8 ps), the
IFFT (-17.7 ps) and the timing unit (-8.0 ps). The placement step therefore runs
``repair_timing -setup`` after ``repair_design``. It resized 10,496 cells, of which
8,483 only changed flavour, and added 200 buffers for 199 removed, with no growth
in area.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS (ps)
     - -74.9
     - 11.7
   * - setup TNS (ps)
     - -1,990.2
     - 0.0
   * - hold WNS, ideal clocks (ps)
     - 9.3
     - 20.6
   * - cells
     - 44,774
     - 44,696
   * - standard-cell area (um2)
     - 6,705.0
     - 6,700.6
   * - utilization (cells, taps and macros over the core)
     - 60.8%
     - 60.8%
   * - SLVT share
     - 
     - 15.2%

Worst setup slack after repair, by unit (ps): ``u_interp`` 11.7, ``u_nco.u_sincos``
12.4, ``u_symbol_path.u_ifft`` 13.1, ``u_fir.u_mac`` 13.4, ``u_nco`` 16.1, top-level
boundary registers 17.1, ``u_sb_timing`` 56.8. The SRAM reads close with room:
the registers behind the history macros at 127.3 ps and behind the coefficient
macro at 150.1 ps.

The early sign-off run on the placed DEF (``make early-subband``) passed lock,
taps, sdc, constrained and exceptions in both modes, with ``SIGNOFF PARTIAL``:

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: timed_endpoints=32418 exceptions=6 excepted_endpoints=8

Not yet checked: the clock tree, hold with a real tree, routing and extraction.
The placed utilization is already 60.8%, so with the clock tree, hold buffers and
repairs still to come the outline will grow past 183 um by 135 um when it is fixed
from the routed partition.
