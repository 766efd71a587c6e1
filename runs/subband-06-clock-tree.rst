subband 06: clock tree, SRAM clocks and port registers
======================================================

The partition's clock tree was first built on the placement of
:doc:`subband-05-fir14` (47,245 cells, 7,738 clock sinks). The tree builder got
LVT buffers from BUFx4f to BUFx12f, a BUFx12f root, the wire RC of M4 and M5 for
its clock wires, a skew limit of 40 ps and a slew aim of 50 ps. Hold was then
repaired at the slow and the fast corner with both libraries loaded, and the
constraints were read again with the tree built, so that the port budgets count
from the registers' mean arrival. Figures are placed estimates at the slow
corner unless a corner is named.

SRAM clock pins
---------------

The eight SRAM clock pins were taken off the clock before the tree was built,
so that they would not get a tree of their own. Hung afterwards on the leaf net
whose buffer stood nearest, each SRAM came out as the latest sink of the tree.
Its pin loads 25 fF, as much as 25 register clock pins, and the leaf's edge
slowed to 97 ps:

.. code-block:: text

   clkbuf_leaf_30_clk/Y (BUFx6f_ASAP7_75t_L)   cap 42.58   slew 97.06
   u_symbol_path.u_buffer.g_buffer[1].u_even.u_macro/clk   slew 82.15   arrival 879.21

Each SRAM clock pin now has a BUFx6f of its own, placed beside the pin and fed
from the net ahead of the nearest leaf buffer, so that it is clocked one level
below the same branch as the registers around it. Evening out the tree with the
SRAMs on their leaf nets (``repair_clock_tree``) changed the skew by 4 ps only.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs on the nearest leaf net
     - SRAMs on buffers of their own
   * - insertion, slow (ps)
     - 254.9
     - 234.7
   * - skew of the sinks' mid arrivals, slow and fast (ps)
     - 44.0 and 31.1
     - 24.7 and 17.5
   * - latest sink, slow (ps)
     - 236.7, a symbol buffer SRAM
     - 217.6, the coefficient SRAM
   * - hold buffers after the tree
     - 2,427
     - 1,756
   * - setup WNS after repair (ps)
     - -11.1
     - -10.1

Port registers
--------------

After the tree, the worst setup paths were the symbol input into the
partition's skid station, from ``sym_valid`` through its select logic to 80
registers:

.. code-block:: text

   216.45  216.45   clock network delay (propagated)      reference register, late
   450.00  666.45 v input external delay
   ...
  182.91  860.91   clock network delay (propagated)      word_data[29], early
    0.00  840.91   clock reconvergence pessimism
                   -11.10   slack (VIOLATED)

An input's budget starts at the late arrival of the reference register that the
constraints pick nearest the mean, and the capture at the early arrival of the
register that takes it. The two share only the root buffer, so the derates of
the rest of both branches count in full, about 33 ps. OpenSTA times the same
path alike (-6.9 ps on the same layout, with its own wire estimate), so this is
what the sign-off will see. Setup repair could not close it, and after global
and detailed routing 37 such endpoints still failed by up to 10.7 ps.

Registers that take an input with less than 10 ps in hand now get one more
buffer (BUFx4f) on their clock, after the tree and before the repair. On this
placement that was 41 registers on 5 leaf nets, clocked about 20 ps later. The
sign-off holds registers on port paths within 33.9 ps of the mean arrival (5% of
the period), and these stand 22.5 ps from it at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - without later port clocks
     - with them
   * - setup WNS after the tree's repair (ps)
     - -10.1
     - 3.0
   * - setup WNS at global route (ps)
     - -14.2
     - 1.3
   * - setup WNS routed, after the routed repair (ps)
     - -9.8
     - 3.2
   * - hold WNS routed, fast (ps)
     - 9.1
     - 4.0
   * - skew of the mid arrivals, slow (ps)
     - 24.7
     - 34.0

The routed layout with later port clocks was also timed in OpenSTA with
OpenRCX's extraction, one corner a session: setup +9.3 ps at the slow corner
and hold +7.4 ps at the fast corner.

Not checked here: the skew across both levels, which needs the top's tree.
