Port faults of release 3.1
==========================

Three faults were seen at the ports of release 3.1 (``949d3d4``). The AHB-Lite
slave leaves its reset on the second ``hclk`` edge after ``hresetn`` rises, but a
master may start a transfer in the first cycle after the release. That address
phase fell into the slave's reset branch, which dropped it, and its data phase
then ended OKAY with no wait state and no effect; a read in that place returned
the data of the last read before the reset. The slave also held
``ahb_hreadyout`` low from the first edge of ``hresetn`` to the second edge after
its release, where the AMBA AHB protocol specification (section Reset) asks
every slave to hold HREADYOUT high. In the partition, ``sb_input`` raised the
symbol path's ready only while a symbol was open or a buffer was EMPTY,
whatever the word, so a word with its start bit clear for a subband whose two
buffers held waiting symbols stayed in the top's stations and held the shared
symbol input until one of those buffers had played.

The bench could not show the first fault: it tied ``ahb_hready`` to the slave's
own ``ahb_hreadyout``, and its master put the first transfer on the bus at the
rise of ``hresetn``, so the first address phase was always stretched until the
slave had left its reset.

Fix
---

The slave refuses an address phase that it samples in its reset with the
two-cycle ERROR response, and drives ``ahb_hreadyout`` as ``ready_q`` or its
reset. ``sb_input``'s ready is the registered look-ahead for a start word, or
``accept`` for any other word, so only a start word waits for a buffer. Both
benches drive ``ahb_hready`` from a bus model (``tb/ahb_bus.sv``): the slave's
HREADYOUT in its own data phases, another slave's with 0 to 3 wait states now
and then, and the default slave's high otherwise. The ``regs`` run gained the
checks of the three faults.

Runs
----

The bench was run with ``signoff run signoff/txdfe.toml --only design,bench``
on a tree of ``949d3d4`` with the new bench, and on the mended tree; each fault
was also put back alone into a copy of the mended RTL. The stray word's hold was
timed once on the old RTL with the bench's poll allowed 800,000 cycles.

.. code-block:: text

   BENCH FAIL: ahb bus: slave hreadyout 0 while hresetn is low, asserted with no data phase of its own at 531000
   BENCH FAIL: write of FILTER0 in the first hclk cycle after hresetn ended with code 0, not ERROR (edge 852, time 577000)
   BENCH FAIL: read of FILTER0 in the first hclk cycle after hresetn ended OKAY with 7d5e0604 (edge 911, time 617000)
   BENCH FAIL: write of FILTER0 in the first hclk cycle after both resets ended with code 0, not ERROR (edge 1141, time 774000)
   BENCH FAIL: ERROR reads 00000000 81 cycles after the stray word was taken, expected 00000040 (edge 32452, time 22003000)
   BENCH FAIL: 1 of partition 1's 256 words taken in 600 cycles after the stray word (edge 33052, time 22410000)

.. list-table::
   :header-rows: 1

   * - check
     - release 3.1's RTL
     - mended RTL
   * - bench runs of the top
     - 0 of 7 pass (every run on ``ahb_hreadyout`` low in reset; ``regs``
       with 22 failures)
     - 7 of 7, 83 s
   * - write in the first ``hclk`` cycle after ``hresetn``
     - OKAY, ``FILTER0`` unchanged
     - ERROR, no effect; the same write one cycle later lands
   * - stray word with both buffers waiting
     - taken, ``ERROR[6]`` first read set 154,997 cycles later; 1 of subband
       1's 256 words in 600 cycles
     - taken in 2 cycles, ``ERROR[6]`` read 34 cycles later, subband 1's 256
       words in 256 cycles
   * - four-state run (``check-xprop``)
     - fails (``hclk_first``: read in the first cycle after ``hresetn`` ended
       OKAY)
     - 3 of 3 pass
   * - coverage and mutants of the top
     - not run
     - lines 99.71%, branches 99.10%; mutants 29 of 30, 20 of 20

The one surviving mutant is the ``fir_coef`` write enable held at 1, the
equivalent mutant analysed for release 2.0 in :doc:`../doc/verification`.

Not checked: an address phase sampled on an earlier edge of the slave's reset
gets a one-cycle ERROR, because the held ``ahb_hreadyout`` hides the first
cycle. An AHB-Lite master drives IDLE in reset and cannot reach it, so no run
makes it.
