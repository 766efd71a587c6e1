txdfe interface
===============

This document gives what is seen at the ports and registers of both levels. The
function behind them is in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - west, near the southwest corner
     - main clock, 1,474.56 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west, near the southwest corner
     - main reset, active low
   * - ``sym_valid``
     - in
     - 1
     - clk
     - west
     - an input word is offered
   * - ``sym_ready``
     - out
     - 1
     - clk
     - west
     - the offered word is taken in this cycle if ``sym_valid`` is high
   * - ``sym_data``
     - in
     - 32
     - clk
     - west
     - subcarrier, I in bits 31:16, Q in bits 15:0
   * - ``sym_tag``
     - in
     - 8
     - clk
     - west
     - subband index, start and slot, see below
   * - ``sym_free``
     - out
     - 6
     - clk
     - west
     - bit k set: subband k can take a whole symbol
   * - ``sym_sync``
     - in
     - 1
     - clk
     - west
     - one-cycle pulse that starts or restarts the common timing
   * - ``smp_valid``
     - out
     - 1
     - clk
     - east
     - an output sample, every third cycle once the timing runs
   * - ``smp_i``, ``smp_q``
     - out
     - 16 each
     - clk
     - east
     - output sample
   * - ``smp_mark``
     - out
     - 1
     - clk
     - east
     - the sample is output sample 0 of a half subframe
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB-Lite clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - AHB-Lite reset, active low
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - hclk
     - north
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - north
     - byte address
   * - ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
     - in
     - 2, 3, 3, 4
     - hclk
     - north
     - AHB-Lite
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - north
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - hclk
     - north
     - AHB-Lite
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - north
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28 each
     -
     - south
     - scan chains; outputs are tied low in the RTL and driven after stitching

Symbol input
^^^^^^^^^^^^

A word is transferred in each cycle in which ``sym_valid`` and ``sym_ready`` are
both high. ``sym_data`` and ``sym_tag`` must hold while ``sym_valid`` is high and
``sym_ready`` low.

.. list-table:: sym_tag
   :header-rows: 1

   * - bits
     - word
     - meaning
   * - 2:0
     - every
     - subband index 0 to 5; 6 and 7 are dropped and flagged
   * - 3
     - every
     - start: the first word of a symbol
   * - 7:4
     - first
     - slot number ``l`` bits 3:0
   * - 7:4
     - second
     - bit 4: half-subframe parity, bit 5: ``l`` bit 4, bits 7:6 zero
   * - 7:4
     - others
     - ignored

The slot numbers count from 0 at each half-subframe boundary, and the parity is
the half-subframe number modulo 2, counted from 0 at the ``sym_sync`` that started
the timing. Each symbol is exactly ``N`` words for its partition, starting with a
start word. The words of one symbol may be interleaved with words of other
subbands.

On its way to a partition a word passes stations of two words each: one at the
port, one more for partitions 1 and 4, two more for partitions 2 and 5, and one
at the partition's input. A word that waits in a station holds the words behind
it.

.. list-table:: Requests that meet at the symbol input
   :header-rows: 1

   * - case
     - outcome
   * - start word while ``sym_free[k]`` is clear and no symbol of ``k`` is open
     - waits in the input station of partition ``k`` until a buffer of ``k`` is
       EMPTY and is then taken. The input holds (``sym_ready`` low) once the
       stations before it are full
   * - start word before the previous symbol's ``N`` words
     - the partial symbol is discarded and the new one starts in its buffer at
       once, protocol error flagged
   * - other word with no symbol open
     - taken and dropped without waiting for a buffer, protocol error flagged
   * - symbol that arrives after its slot has started
     - played nowhere; discarded at the next slot start, late flag
   * - symbol for a disabled or unprogrammed partition
     - ``sym_free[k]`` stays clear and the partition takes no word. The input
       takes at most 6 words into its stations (2 for partitions 0 and 3, 4 for
       1 and 4, 6 for 2 and 5) and then holds until the partition takes them

Sample output
^^^^^^^^^^^^^

``smp_valid`` is high every third cycle from the first partition output on and low
in between. ``smp_i`` and ``smp_q`` are zero while ``smp_valid`` is low. The first
``smp_valid`` comes with ``smp_mark`` and lies a fixed ``T_OUT`` cycles after the
cycle that samples the starting ``sym_sync`` (value in the timing table below).

AHB-Lite
^^^^^^^^

Only 32-bit transfers (``ahb_hsize`` = 2) to word-aligned addresses are served,
and any other size gets an ERROR response, at every address. A 32-bit read of an
unmapped address returns 0 and a 32-bit write to one is ignored, both with an
OKAY response. ``ahb_hburst`` and ``ahb_hprot`` are not used. Every transfer to a
register crosses to the ``clk`` domain and takes wait states. While the ``clk``
domain is in reset every transfer gets an ERROR response.

``ahb_hreadyout`` is high while ``hresetn`` is low and until the slave leaves its
reset, on the second rising ``hclk`` edge after ``hresetn`` rises. A transfer
that the master starts in the first ``hclk`` cycle after ``hresetn`` rises is
sampled on that edge and refused (see the table of requests below). No transfer
may start while ``hresetn`` is low.

Register map
------------

Registers are 32 bits at byte addresses; unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x7D5E0605
     - [31:16] block code 0x7D5E, [15:8] subband count 6, [7:0] revision
       0x05 (release 3.2; 0x01 in 2.1, 0x02 in 2.2, 0x03 in 3.0, 0x04 in 3.1),
       each bit set in the layout by one via or wire
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] run: arms the timing; the next ``sym_sync`` starts it
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [5:0] twiddles loaded, [11:6] active bank (0 after reset), [17:12] swap
       pending, [23:18] a bank swapped in since reset, [24] timing running,
       [25] synthesizer busy (a filter job, or the twiddle table after ``rst_n``)
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - [5:0] late symbol, [11:6] protocol error, [17:12] configuration error,
       [18] bad subband index, [19] clipped sum (release 1.1; reads 0 in 1.0),
       [25:20] alignment error of partition k (release 3.0; reads 0 before)
   * - 0x010
     - ``TIME``
     - RO
     - 0
     - [19:0] cycle within the half subframe, [27:20] half-subframe number
       modulo 256
   * - 0x014
     - ``SUM_SHIFT``
     - RW
     - 3
     - [1:0] output shift of the summation (reset 1 before release 2.2)
   * - 0x018
     - ``SYNTH``
     - RW1S
     - 0
     - [5:0] write 1 to request a filter for partition k; reads 1 until
       its swap has been requested
   * - 0x100 + 0x20·k
     - ``MODE``\ k
     - RW
     - 0
     - [1:0] μ, [3:2] size (0: 256, 1: 512, 2: 1,024), [4] enable
   * - 0x104 + 0x20·k
     - ``NCO``\ k
     - RW
     - 0
     - [14:0] signed offset in 15 kHz steps
   * - 0x108 + 0x20·k
     - ``FILTER``\ k
     - RW
     - 0
     - [15:0] BW, [21:16] LEN (1 to 32; 0 is taken as 1 and 33 to 63 as 32)
   * - 0x10C + 0x20·k
     - ``SCALE``\ k
     - RW
     - 0x3FF
     - [9:0] IFFT stage scaling, bit s for stage s

A write to ``MODE``, ``NCO`` or ``SCALE`` is forwarded to the partition as a
configuration write over the ``cw_`` bus. ``FILTER`` is read by the synthesizer
when it serves a request.

.. list-table:: Requests that meet at the registers and banks
   :header-rows: 1

   * - case
     - outcome
   * - ``SYNTH`` request for a partition whose previous swap is still pending
     - the synthesizer withdraws the pending swap, waits 64 cycles for the
       partition's status, and then writes whichever bank is idle
   * - ``SYNTH`` requests for several partitions
     - served one at a time, lowest index first
   * - ``SYNTH`` request while the same partition is being computed
     - the bit stays set and the filter is computed again afterwards
   * - ``FILTER`` written while its partition is being computed
     - the computation in progress keeps the values it read at its start
   * - ``MODE`` written while the partition is enabled
     - only a write that clears enable takes effect; the partition stops at
       once, discards its buffers and outputs zeros
   * - ``MODE`` enable set
     - takes effect once the partition has zeroed its history (under 200
       cycles); symbols can then be loaded, and samples follow the current
       position of the half subframe from the first strobe on
   * - ``SCALE`` written mid-symbol
     - used from the next transform that starts
   * - ``NCO`` written mid-subframe
     - used from the next subframe mark
   * - swap request against a playing symbol
     - taken at the next slot start
   * - swap request with no symbol playing
     - taken at the next subband sample
   * - AHB transfer during a ``clk`` reset
     - ERROR response
   * - AHB transfer whose address phase the slave samples on the edge at
       which its own reset ends (started in the first ``hclk`` cycle after
       ``hresetn`` rises)
     - two-cycle ERROR response, and the transfer has no effect. A transfer
       started one cycle later is served
   * - ``ERROR`` bit written with 1 in the cycle that sets it again
     - the set wins, so the bit reads 1; this holds for a clipped sum (bit
       19) and an alignment error (bits 25:20) as for the others
   * - ``MODE``\ *k* written, ``CTRL.run`` cleared or ``sym_sync`` pulsed while
       partition *k*'s alignment check is armed
     - the check is disarmed at once and armed again at the next reference
       mark after the event; no bit is set by the event itself. After a
       ``MODE`` write a mark 4 to 19 ``clk`` cycles after the data phase is
       never checked and one from cycle 28 always is; between them the order
       is free (see the specification's alignment check for the cycle count)
   * - register write against a synthesizer write on the ``cw_`` bus
     - the bus takes one write every 4 cycles, and when both wait in the same
       cycle the synthesizer goes first; the order in which the two reach the
       partition is otherwise free

Partition ports
---------------

All on the partition's south edge. Inputs are registered at the partition
boundary and outputs come from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and raw asynchronous reset
   * - ``sym_valid``, ``sym_ready``
     - in, out
     - 1 each
     - word handshake of the broadcast symbol bus
   * - ``sym_data``, ``sym_tag``
     - in
     - 32, 8
     - as at the top
   * - ``cw_valid``
     - in
     - 1
     - this partition's write strobe
   * - ``cw_addr``, ``cw_data``
     - in
     - 8, 32
     - shared write bus
   * - ``tim_strobe``, ``tim_subframe``
     - in
     - 1 each
     - common timing
   * - ``smp_valid``
     - out
     - 1
     - output sample
   * - ``smp_i``, ``smp_q``
     - out
     - 17 each
     - output sample
   * - ``smp_first``, ``smp_mark``
     - out
     - 1 each
     - first sample of a played symbol; output sample 0 of a half subframe
   * - ``sts_free``, ``sts_loaded``, ``sts_bank``, ``sts_pending``, ``sts_bank_ok``
     - out
     - 1 each
     - a buffer can take a symbol, twiddles loaded, active bank, swap pending,
       a bank has been swapped in
   * - ``sts_late``, ``sts_error``, ``sts_cfg_error``
     - out
     - 1 each
     - one-cycle pulses: late symbol discarded, protocol error, coefficient
       write dropped or unsupported mode
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Partition write bus
^^^^^^^^^^^^^^^^^^^

A write is taken in each cycle with ``cw_valid`` high. Writes to one partition are
at least 4 cycles apart.

.. list-table::
   :header-rows: 1

   * - ``cw_addr``
     - name
     - ``cw_data``
   * - 0x00
     - MODE
     - [1:0] μ, [3:2] size, [4] enable
   * - 0x01
     - NCO
     - [14:0] signed offset
   * - 0x02
     - SCALE
     - [9:0]
   * - 0x03
     - BANK_CTRL
     - [0] request swap, [1] withdraw request
   * - 0x04, 0x05
     - LEN0, LEN1
     - [5:0] length in words of 16 coefficients for bank 0 or 1
   * - 0x06
     - COEF_PTR
     - [7:0] index of the next coefficient pair
   * - 0x80
     - COEF_DATA
     - [15:0] c[2i], [31:16] c[2i+1] for pair i = COEF_PTR, which then increments
   * - 0x81
     - TWIDDLE_DATA
     - [15:0] C[k], [31:16] S[k] for the next k, counted from 0 after reset

A bank word is written to the macro when its eighth pair arrives. Twiddle writes
after the 256th are ignored. Other addresses are ignored.

Timing figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - ``T_ALIGN``: ``tim_strobe`` sampled at the partition to its ``smp_mark`` output
     - 99,300
   * - partition ``smp_`` register to top ``smp_`` register
     - 6
   * - ``sym_sync`` sampled to ``tim_strobe`` sampled at every partition
     - 7
   * - ``T_OUT``: ``sym_sync`` sampled to top ``smp_mark``
     - 99,313

Latest symbol for a slot
^^^^^^^^^^^^^^^^^^^^^^^^

Cycles in this section are counted as ``TIME`` counts them. Cycle 0 begins
with the edge that samples ``sym_sync`` high, so a word offered in the cycle of
the pulse is taken in cycle -1. Half subframe ``h`` is counted from 0 at that
pulse, and the tag carries its parity.

A partition makes the slot decision for slot 0 of half subframe ``h`` and reads
``x[0]`` in cycle 7 + E(S) + 737,280·h, which is E(S) cycles after its boundary
register holds ``tim_strobe``. Slot ``l`` starts D(l) cycles later, with D(0) = 0
and D(l) = 768 + l·105,216/2^μ for ``l`` ≥ 1. A buffer plays in the slot if it is
READY in that cycle. For partitions 2 and 5 the buffer is READY K·(N + 12) + 7
cycles after its last word is taken at the port, with K = log2 N. Partitions 1 and
4 need one cycle less, and partitions 0 and 3 two cycles less. The last word of a
symbol for slot ``l`` of half subframe ``h`` must therefore be taken no later
than cycle

.. code-block:: text

   W(l, h) = W0 + 737,280·h + D(l)
   W0 = E(S) - K·(N + 12)

in every partition. Partitions 1 and 4 can take it one cycle later, and
partitions 0 and 3 two cycles later. A symbol whose last word is taken later is
discarded at the next slot start, with ``sts_late`` at the partition and its bit
in ``ERROR[5:0]``. A negative W lies before the ``sym_sync`` pulse. This is
allowed, because the partitions take symbols before their first strobe.

.. list-table:: Latest cycle for the last word of a slot-0 symbol
   :header-rows: 1

   * - N
     - spacing
     - S
     - E(S)
     - K·(N + 12)
     - W0
   * - 256
     - 30 kHz
     - 192
     - 273
     - 2,144
     - -1,871
   * - 256
     - 60 kHz
     - 96
     - 49,761
     - 2,144
     - 47,617
   * - 512
     - 15 kHz
     - 192
     - 273
     - 4,716
     - -4,443
   * - 512
     - 30 kHz
     - 96
     - 49,761
     - 4,716
     - 45,045
   * - 512
     - 60 kHz
     - 48
     - 74,505
     - 4,716
     - 69,789
   * - 1,024
     - 15 kHz
     - 96
     - 49,761
     - 10,360
     - 39,401
   * - 1,024
     - 30 kHz
     - 48
     - 74,505
     - 10,360
     - 64,145

The pace of the words does not matter, because a partition takes a body word
in the cycle in which it arrives. The figure assumes that no earlier word is
waiting in the stations, which holds while every start word finds an EMPTY
buffer. It also assumes that the partition took its previous symbol's last word
at least K·(N + 12) + 2 cycles earlier. A symbol that follows sooner waits for
the previous transform and is READY K·(N + 12) + 2 cycles after the previous
buffer.
