txdfe specification
===================

txdfe is the f-OFDM transmit synthesizer of one antenna path. Frequency-domain
subcarriers for up to six subbands enter at the west edge and are steered to six
identical hardened partitions (``subband``). Each partition turns its symbols into
time-domain samples with an inverse FFT and a cyclic prefix, filters them with a
symmetric windowed-sinc FIR, interpolates them to 491.52 Msps and shifts them to
their carrier offset with an NCO. The top level (``txdfe``) sums the six streams and
sends one 16-bit I/Q sample every third ``clk`` cycle out of the east edge.

The top also computes each partition's filter coefficients and the twiddle table,
keeps the common symbol timing and holds the AHB-Lite register file. Ports and
registers are specified in :doc:`interface`. The floorplan, the bus plan and the
clock and power plans are in :doc:`floorplan`.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - top level
     - ``txdfe``
     - one instance of the block
   * - partition
     - ``subband``
     - six instances ``u_subband0`` to ``u_subband5``, one layout
   * - main clock
     - ``clk``
     - 1,474.56 MHz (678 ps in the constraints)
   * - register clock
     - ``hclk``
     - 500 MHz, asynchronous to ``clk``
   * - main reset
     - ``rst_n``
     - active low, asynchronous assertion
   * - register reset
     - ``hresetn``
     - active low, asynchronous assertion
   * - functional mode
     - ``func``
     - both clocks at speed
   * - scan shift mode
     - ``scan_shift``
     - every clock at 5 ns, ``scan_en`` high

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and at FF for hold. Clock
uncertainty is 20 ps for setup and 8 ps for hold in every mode.

Rates and symbol timing
-----------------------

The output rate is the clock over three, 491.52 Msps. A subband of ``N`` points at
spacing 15·2^μ kHz runs at ``N``·15·2^μ ksps, which is one subband sample every
``S`` = 98,304 / (``N``·2^μ) cycles. Only the seven combinations below are supported.
A partition programmed with another combination stays idle and flags a
configuration error.

.. list-table::
   :header-rows: 1

   * - spacing (μ)
     - N = 256
     - N = 512
     - N = 1,024
   * - 15 kHz (0)
     - not supported
     - S = 192
     - S = 96
   * - 30 kHz (1)
     - S = 192
     - S = 96
     - S = 48
   * - 60 kHz (2)
     - S = 96
     - S = 48
     - not supported

The interpolation factor is ``R`` = ``S``/3, that is 64, 32 or 16.

The cyclic prefix follows the NR normal prefix. Every symbol carries 9N/128 prefix
samples, and the first symbol of each half subframe carries N·2^μ/128 more. In
cycles a symbol lasts 105,216/2^μ, the first of a half subframe 768 more, and a
half subframe of 7·2^μ symbols lasts exactly 737,280 cycles for every spacing. The
symbol starts of all spacings therefore coincide at every half-subframe boundary.

.. list-table:: Symbol slots
   :header-rows: 1

   * - μ
     - slots per half subframe
     - slot 0 (cycles)
     - other slots (cycles)
   * - 0
     - 7
     - 105,984
     - 105,216
   * - 1
     - 14
     - 53,376
     - 52,608
   * - 2
     - 28
     - 27,072
     - 26,304

Every slot length is a multiple of 3 cycles and of ``S``, so every slot starts on a
subband sample and on an output sample.

Common timing
-------------

``timing_gen`` in the top counts ``clk`` cycles modulo 737,280. It is armed by
``CTRL.run`` and started by the first ``sym_sync`` pulse after that; the cycle that
samples ``sym_sync`` high is cycle 0 of half subframe 0. Each later ``sym_sync``
pulse restarts the count at 0 and the half-subframe number at 0, so several txdfe
instances that share the pulse stay aligned to the cycle. Clearing ``CTRL.run``
stops the count and the strobes; partitions keep their own count running.

At cycle 0 of every half subframe the generator sends ``tim_strobe`` to all six
partitions, with ``tim_subframe`` set when the half-subframe number is even. Both
reach every partition in the same cycle (see :doc:`floorplan`). A partition
restarts its own half-subframe count on every strobe and free-runs between them.

A later pulse, or a pulse that starts the timing again after ``CTRL.run`` was
cleared, leaves the partitions' timing unchanged only at the start of an even
half subframe, a multiple of 1,474,560 cycles after the first pulse. A start or
restart at any other time keeps every READY buffer, which is judged against the
new slot numbers at the next slot start. The samples that a partition plays
before that slot start are free.

Alignment rule
^^^^^^^^^^^^^^

Let ``x[i]`` be the sequence of prefix and body samples that a partition feeds to
its FIR at the subband rate, with ``i`` = 0 the first prefix sample of slot 0 of a
half subframe, and ``y[n]`` the partition's output samples at 491.52 Msps. The
output sample ``n`` = 0 is the sample whose interpolation position is exactly the
position of ``x[0]`` after the FIR's fixed group delay (see Interpolator). This
sample is loaded into the partition's ``smp_`` register with ``smp_mark`` set
exactly ``T_ALIGN`` = 99,300 clock edges after the edge that loads ``tim_strobe``
into the partition's boundary register. The value covers the longest case, 7.68 Msps, with margin.

Because the FIR's group delay does not depend on its length and every slot starts
on an output sample, the first sample of every symbol in every subband lies at an
output sample that is a whole number of cycles after ``smp_mark``, the same for all
six partitions. ``smp_first`` marks the output sample at the position of a played
symbol's first prefix sample.

A partition therefore makes the slot decision for slot 0 and reads ``x[0]``
``E(S)`` cycles after the cycle in which its boundary register holds the strobe,
where ``E(S)`` follows from ``T_ALIGN``, the FIR's group delay and the fixed
latencies from that read to the ``smp_`` register, and is listed in
:doc:`interface` together with the latest cycle at which a symbol's last word
can be taken for its slot. A symbol must be in its buffer and transformed before its slot's
first prefix sample is read.

Partition data path
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``sb_input``
     - accepts the words that the top steers to this partition and writes the
       filling symbol buffer
   * - ``symbol_buffer``
     - two 1,024-point buffers in ping-pong, each of two 256x64 macros with two
       samples a word
   * - ``ifft``
     - radix-2 inverse FFT in place in the buffer, with the quarter-wave twiddle
       macro
   * - ``cp_insert``
     - plays a transformed buffer in its slot, prefix first, at the subband rate
   * - ``fir``
     - symmetric FIR with ``FIR_MULTS`` real multipliers behind pre-adds, history
       and coefficient macros beside the array
   * - ``interp``
     - cubic polyphase interpolator by ``R`` in Farrow form
   * - ``nco``
     - 32-bit phase, sine and cosine from logic, complex mixer
   * - ``sb_regs``
     - configuration written over the ``cw_`` bus, status back to the top
   * - ``sb_timing``
     - half-subframe count from the strobe, slot starts, sample and output ticks,
       ``smp_mark`` and ``smp_first``

All arithmetic is two's complement. ``>>`` is an arithmetic shift (floor),
``sat16(v)`` clamps to [-32768, 32767] and ``round_k(v)`` is ``(v + 2^(k-1)) >> k``.

Symbols and buffers
^^^^^^^^^^^^^^^^^^^

A symbol is exactly ``N`` words, each one subcarrier with I in bits 31:16 and Q in
bits 15:0, in FFT bin order (bin 0, the centre, first; bins ``N``/2 to ``N``-1 are the
negative frequencies). The first word has the start bit of ``sym_tag`` set, and the
first two words carry the symbol's slot (see :doc:`interface`). Unused bins carry
zeros. A bin's complex magnitude must stay within 32,767; a corner of the I/Q
square (up to 46,341) can saturate the first stage even with every stage scaled.

Each buffer is EMPTY, FILLING, TRANSFORM, READY or PLAYING. A start word takes an
EMPTY buffer to FILLING; the ``N``-th word takes it to TRANSFORM; the IFFT's end
takes it to READY. At each slot start ``cp_insert`` looks at every READY buffer and
compares its slot with the current one:

* the same slot: the buffer becomes PLAYING and is played in this slot;
* a later slot: the buffer waits;
* an earlier slot: the buffer is discarded (EMPTY) and ``sts_late`` pulses.

With a one-bit half-subframe parity, a tag whose parity differs from the current
half subframe's is taken as the next half subframe when its slot number is at most
the current slot number, and as the previous one otherwise. A slot with no matching
buffer is played as zeros. A PLAYING buffer becomes EMPTY after its last sample.

The partition reports ``sts_free`` while at least one buffer is EMPTY and the
partition is able to take symbols (enabled, twiddles loaded and a written bank
swapped in).

Inverse FFT
^^^^^^^^^^^

The transform is a radix-2 decimation-in-frequency transform of ``N`` = 2^K points,
in K stages, with input in natural order and output in bit-reversed order.
``cp_insert`` therefore reads body sample ``n`` from buffer location
``bitrev_K(n)``. Stage ``s`` (0 to K-1) has span ``h`` = N/2^(s+1). For each group
``g`` and each ``i`` from 0 to h-1, with ``a`` at location g·2h + i and ``b`` at
g·2h + i + h:

.. code-block:: text

   u  = a + b                            (17-bit I and Q)
   v  = a - b
   t  = i * 2^s * (1024 / N)             (0 to 511)
   (c, sn) = W(t)                        (cosine and sine, 16 bits)
   pr = v.i * c  - v.q * sn
   pq = v.i * sn + v.q * c
   a' = sat16(round_sc(u))               (I and Q; sc = 1 if the stage scales, else no shift)
   b' = sat16(round_(15+sc)(pr, pq))

``sc`` is bit ``s`` of the partition's ``SCALE`` register (1 after reset). With
every stage scaled the transform computes x[n] = (1/N) Σ X[k]·e^(+j2πkn/N).

``W(t)`` comes from the quarter-wave table ``T[k]`` = (C[k], S[k]) for k = 0 to 255:
for t < 256 it is (C[t], S[t]), and for 256 ≤ t < 512 it is (-S[t-256], C[t-256]).
The table holds C[k] = COS16(64·k) and S[k] = SIN16(64·k), defined below, and is
written by the top after reset.

Sine and cosine
^^^^^^^^^^^^^^^

The same fixed-point sine serves the NCO, the twiddle table and the coefficient
synthesizer. For a 16-bit phase θ (2^16 is a full turn), with quadrant
q = θ[15:14] and x = θ[13:0]:

.. code-block:: text

   P(t):  t2 = (t*t) >> 14
          p  = -143
          p  = 2604   + ((p*t2) >> 14)
          p  = -21164 + ((p*t2) >> 14)
          p  = 51470  + ((p*t2) >> 14)
          P  = clamp((p*t + 8192) >> 14, 0, 32767)

   sa = P(x), ca = P(16384 - x)
   q = 0: SIN16 =  sa, COS16 =  ca
   q = 1: SIN16 =  ca, COS16 = -sa
   q = 2: SIN16 = -sa, COS16 = -ca
   q = 3: SIN16 = -ca, COS16 =  sa

The result is within 2.5 LSB of 32767·sin.

Cyclic prefix
^^^^^^^^^^^^^

In slot ``l`` of a half subframe the partition plays ``cp`` = 9N/128 samples (plus
N·2^μ/128 when ``l`` = 0) from body positions N-cp to N-1, then the ``N`` body
samples 0 to N-1. In a slot with no symbol it plays the same number of zeros.

Subband FIR
^^^^^^^^^^^

The FIR holds ``M`` = 16·LEN unique coefficients ``c[j]`` (LEN from 1 to 32, the
length register of the active bank), that is an even filter of 2M taps, and its
output for input sample ``k`` is

.. code-block:: text

   acc  = Σ_{j=0}^{M-1} c[j] * (x[k-513-j] + x[k-512+j])    (I and Q alike)
   z[k] = sat16(round_15(acc))

The centre lies half-way between x[k-513] and x[k-512] whatever the length, so the
group delay is 512.5 input samples for every filter. The newer history macro
serves ages 1 to 512 and the older one ages 513 to 1,024. Samples before reset, and
zeros played in empty slots, count as zero. The filter needs ``M`` ≤ ``FIR_MULTS``/2
· ``S``; a longer length register is taken as that maximum. ``z[k]`` is valid a
fixed number of cycles after ``x[k]`` enters the FIR, the same for every length.

Coefficients are signed 16-bit with 15 fractional bits. Bank ``b`` is words 32·b
to 32·b+31 of the 64x256 macro; coefficient ``c[j]`` is bits 16·(j mod 16)+15 to
16·(j mod 16) of word 32·b + j/16.

Interpolator
^^^^^^^^^^^^

Output sample ``n`` lies at FIR position ``m`` + ``p``/``R`` with

.. code-block:: text

   m = 512 + floor((n + R/2) / R)
   p = (n + R/2) mod R,   u = p * 64 / R      (0 to 63)

so that n = 0 sits exactly at x[0] after the FIR's group delay. With
x0..x3 = z[m-1], z[m], z[m+1], z[m+2] (I and Q alike):

.. code-block:: text

   d1 = x2 - x0
   d2 = 2*x0 - 5*x1 + 4*x2 - x3
   d3 = x3 - x0 + 3*(x1 - x2)
   t2 = d2 + round_6(u * d3)
   t1 = d1 + round_6(u * t2)
   y  = sat16(x1 + round_7(u * t1))

This is the Catmull-Rom cubic, y = x1 at u = 0.

NCO
^^^

The frequency register holds a signed 15-bit ``k``, the offset in 15 kHz steps
(±245.76 MHz). The phase of output sample ``n`` is φ = k·2^17·n' mod 2^32, where
``n'`` counts output samples from the last subframe mark (the ``smp_mark`` sample of
an even half subframe). Every offset on the 15 kHz raster completes whole turns in
a subframe, so the phase runs on without a step, and it is the same in every
instance that shares ``sym_sync``. A new frequency takes effect at the next
subframe mark. With θ = φ[31:16], C = COS16(θ) and S = SIN16(θ):

.. code-block:: text

   smp_i = round_15(y.i*C - y.q*S)        (17 bits, no saturation needed)
   smp_q = round_15(y.i*S + y.q*C)

Coefficient banks
^^^^^^^^^^^^^^^^^

One bank is active and the other idle. After reset neither holds a written
filter. Coefficient writes from the top always go to the idle bank. A swap request
makes the idle bank active, together with its length register. The swap is taken
at the next slot start while a symbol is playing, and at the next subband sample
otherwise. A swap request can be withdrawn until it is taken. While a swap is
pending, coefficient writes are dropped and flagged, so a bank can never be
changed while it is about to become active.

After reset both history macros are written with zeros (128 words, before the
first strobe can be served), and ``sts_bank_ok`` stays low until the first swap.

Top data path
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``steer``
     - west edge; decodes the subband of each input word, drives the broadcast
       symbol bus, drives ``sym_free``
   * - ``bus_station``
     - one register stage of a partition-to-top bus in the south band, with a
       skid buffer where the bus has a ready
   * - ``coef_synth``
     - computes a partition's filter from its FILTER register and writes it into
       the idle bank, then requests the swap; computes the twiddle table after
       reset
   * - ``timing_gen``
     - common timing count, ``tim_strobe`` and ``tim_subframe``
   * - ``sum6``
     - adds the six 17-bit streams, scales, rounds, saturates, and registers the
       output
   * - ``ahb_slave``, ``reg_bank``
     - AHB-Lite slave in the ``hclk`` domain and the register bank in the ``clk``
       domain, joined by a four-phase request and acknowledge through two-flop
       synchronizers

Steering and symbol flow control
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The source sends a symbol for subband ``k`` only while ``sym_free[k]`` is set. A
set flag means that partition ``k`` can take the whole symbol without stalling.
``steer`` clears ``sym_free[k]`` when it accepts a start word for ``k``, and keeps
it clear for the round trip of the stations (32 cycles) before it follows the
partition's ``sts_free`` again, so a stale flag cannot admit a second symbol. A
start word sent while the flag is clear can leave it set for a few cycles before
that word claims the freed buffer.

``sym_ready`` is the word handshake. A partition that is able to take symbols
takes every word at once except a start word while none of its buffers is EMPTY
and no symbol is open, because only a start word needs a buffer. Such a start
word waits in the partition's input station until a buffer is EMPTY. A partition
that is not able to take symbols takes no word. A word that its partition does
not take holds the words behind it in the stations, up to the input (see
:doc:`interface`). A word whose subband index is 6 or 7 is accepted and dropped,
and flagged in ``ERROR``.

Summation
^^^^^^^^^

Every third cycle the six partition samples of one output instant arrive at the
hub together. ``sum6`` forms the 20-bit sums of I and Q and
``smp = sat16(round_sh(sum))`` with ``sh`` = ``SUM_SHIFT`` (0 to 3; no rounding
when 0). ``smp_mark`` at the east edge is the partitions' ``smp_mark``.

``SUM_SHIFT`` resets to 3 from release 2.2, and to 1 before. A partition's
output is 17 bits, because the NCO's rotation of a full-scale sample reaches about
46,341, so six partitions can sum to about 278,040 and no shift rules out
clipping. At a shift of 1 the sum clips from 65,535 up, which two full-scale
partitions reach. At 3 it clips only from 262,140 up, so six partitions of up to
43,689 each pass. The block therefore leaves reset at the shift with the most
headroom, and a subband that is enabled before software sets the shift is scaled
down rather than clipped. ``ERROR[19]`` can still be set at the reset value.

From release 1.1 the summation also flags a clipped sample. A valid output
sample is clipped when ``round_sh(sum)`` of I or of Q lies outside -32,768 to
32,767, so that ``sat16`` changed it. The flag is registered with the sample and
sets ``ERROR[19]`` in the cycle after. Release 1.0 has no flag and reads the bit
as 0.

Alignment check
^^^^^^^^^^^^^^^

From release 3.0 the hub checks every partition's ``smp_mark`` and
``smp_first`` against the top's own timing, and flags partition *k* in
``ERROR[20+k]``. Each partition's ``smp_first`` travels on its sample bus as a
third flag beside ``smp_valid`` and ``smp_mark``, through the same stations and
delay registers, so it reaches the hub input register in the same cycle as its
sample, and all six paths keep their 6 stages.

The reference is a single counter in the hub, started from ``timing_gen``'s
count. Its mark is the cycle in which the hub input register holds sample 0 of a
half subframe, which is ``T_HUB`` = 99,310 cycles after the cycle that samples
``sym_sync`` high, and then every 737,280 cycles. The figure follows from the
timing figures of :doc:`interface`. ``sym_sync`` reaches every partition's strobe
register 7 cycles after it is sampled, the partition loads sample 0 with its mark
into its ``smp_`` register ``T_ALIGN`` = 99,300 cycles later, and two band
stations (or two delay registers) and the hub input register add 3. That is
7 + 99,300 + 3 = 99,310, which equals ``T_OUT`` = 99,313 less the three stages of
the summation behind the hub input register.

Slot starts are counted from the reference mark. Slot 0 starts at 0, and slot
*j* (from 1) at 768 + *j*·``L`` cycles, with ``L`` = 26,304 at 60 kHz
(μ = 2), 52,608 at 30 kHz (μ = 1) and 105,216 at 15 kHz (μ = 0). The three
lengths nest, so one count of 60 kHz slots serves all six partitions. A 60 kHz
slot start with index *i* is a slot start at 30 kHz when *i* is even and at
15 kHz when *i* is a multiple of 4. μ = 3 has no slot starts.

While the check of partition *k* is armed, ``ERROR[20+k]`` is set when, at the
hub input register:

* the partition's mark (``smp_mark`` with ``smp_valid``) is present in a cycle
  other than the reference mark,
* the mark is absent in the cycle of the reference mark, or
* ``smp_first`` is present in a cycle that is not a slot start of the spacing
  in ``MODE``\ *k*.

A slot start without ``smp_first`` is no error, since a slot with no symbol plays
nothing. The bit is sticky and write-one-to-clear like the other bits of
``ERROR``. In correct operation no bit is ever set, so a set bit means that a
partition's timing has slipped against the top's, which would misalign its
samples at the sum.

The check of partition *k* is disarmed in every cycle in which one of these
holds:

* the timing is stopped (``CTRL.run`` clear, or ``timing_gen`` not yet started
  by ``sym_sync``), because the partitions' own counts run on while the
  reference stops,
* ``MODE``\ *k* has its enable clear,
* ``sym_sync`` restarts the timing (its pulse reaches ``timing_gen``),
* a write to ``MODE``\ *k* is taken by the register bank, including one that
  leaves the enable set and is therefore ignored, and until that write,
  forwarded over the ``cw_`` bus, has certainly reached the partition (the
  forward has left the register bank, plus 15 settling cycles that cover the
  arbiter and the bus stations, given in :doc:`microarchitecture`).

It is armed again at the first reference mark at which none of these holds, and
that mark is itself checked. A partition's marks come from its own count, which
every strobe restarts, and its queue of due first samples is emptied when it is
disabled or its count is moved, so its flags are right from the first mark
after any of these events, even though its samples lag its input timing by
about 99,300 cycles. A ``MODE`` write that leaves the enable set is ignored by
the register bank and the partition alike, so the spacing that the check uses is
always the one that the partition plays.

``rst_n`` disarms every check and clears the six bits. ``hresetn`` alone changes
neither, since the check and ``ERROR`` are in the ``clk`` domain. After
``rst_n`` the first check is armed at the first reference mark, 99,310 cycles
after the first ``sym_sync`` that follows a write of ``CTRL.run``.

Arming after a ``MODE`` write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seen from the bus, a ``MODE``\ *k* write disarms the check of partition *k*
and lets it be armed again within fixed bounds. They are counted in ``clk``
cycles from the ``hclk`` edge at which the AHB-Lite slave takes the write data
and raises its request (cycle 1 begins at the first ``clk`` edge after it).
That edge ends the first cycle of the write's data phase when the previous
transfer completed at least 4 ``hclk`` cycles earlier. Behind a closer transfer
the slave waits for the previous handshake to clear and raises the request at
most 3 ``hclk`` cycles (9 ``clk`` cycles) later, and the bounds move with it.

The bounds follow from the latencies of :doc:`microarchitecture`. The request
crosses ``sync_2ff`` in 2 or 3 edges, since the edge that first samples it may
come too close to the ``hclk`` edge. The register bank copies the request on
the next edge and takes the write in the cycle after, which is cycle 3 or 4.
The forward waits in the one-entry buffer, which is always empty at that point,
because the previous transfer completed only after its acknowledge had crossed
back to ``hclk``, which takes longer than the previous forward's wait. The
arbiter grants it 1 to 8 cycles after the write is taken, 8 when the
synthesizer has just been granted and wins the next slot as well, so the forward
leaves in a cycle F from 4 to 12. A synthesizer write granted in cycle 4 holds
the forward back to cycle 8, whether the write is taken in cycle 3 (both wait in
the same cycle and the synthesizer goes first) or in cycle 4 (the forward waits
for the next slot). The check stays disarmed through F + 15 and can be armed
from F + 16.

.. list-table:: Reference mark of partition *k* after a ``MODE``\ *k* write, by cycle
   :header-rows: 1

   * - cycle of the reference mark
     - checked
   * - 1 or 2
     - as before the write
   * - 3
     - either, since the write is taken in cycle 3 or 4
   * - 4 to 19
     - never; the earliest bound is cycle 20
   * - 20 to 27
     - either; the order of the arming and the mark is free
   * - 28 and later
     - always, unless another event disarms it; the latest bound is cycle 28

A reference mark between the bounds may be checked or not, and both outcomes
are correct. Where the exact cycle F is known, as in a simulation of the RTL,
the mark is checked exactly when it comes in cycle F + 16 or later. A write
that leaves the enable clear disarms the check from the cycle in which it is
taken, so a mark in that cycle is not checked.

Coefficient synthesizer
^^^^^^^^^^^^^^^^^^^^^^^

For a partition with bandwidth ``BW`` (16 bits, the passband edge as a fraction of
the subband Nyquist rate) and ``M`` = 16·LEN, coefficient ``c[j]`` for j = 0 to M-1
is computed as follows.

.. code-block:: text

   inc = floor(2^22 / M)
   s   = SIN16((BW * (2j+1)) >> 2)                  (mod 2^16)
   w   = (32768 + COS16(((2j+1) * inc) >> 8)) >> 1  (Hann taper, mod 2^16 phase)
   pr  = (w * s) >> 15
   num = pr * 41722                                (2/π with 16 fractional bits)
   q   = floor(|num| / (2j+1))
   c   = sign(num) * ((q + 32768) >> 16), clamped to [-32768, 32767]

This is the sinc of cut-off ``BW``/65536 of the subband Nyquist rate, tapered by a
Hann window over the filter length, with a DC gain near 1. The twiddle table is
(COS16(64·k), SIN16(64·k)) for k = 0 to 255.

The synthesizer takes at most 1,000 cycles plus 24 cycles a coefficient from
reading ``FILTER`` to writing the swap request, so a filter of 576 taps is
requested within 7,912 cycles, well inside the shortest slot. It first writes the
length of the idle bank and sets COEF_PTR to 0, then the ``M``/2 coefficient pairs
in order, then the swap request. Before that, if the partition's swap is still
pending, it withdraws it and waits 64 cycles for the status to settle.

A job that starts with no other job in progress, at least 100 cycles after the
previous job's swap request, and with no swap of its partition pending, requests
the write bus for its coefficient pair *i* (counted from 0) exactly 64 + 40·\ *i*
cycles after the cycle in which the register bank takes the ``SYNTH`` write. The
bus grants it in that cycle unless the slot is taken.

Identification
--------------

``ID`` holds the block code in bits 31:16, the number of subbands in bits 15:8
and the revision in bits 7:0 (values in :doc:`interface`). The block code and the
subband count are constants of the RTL. The revision numbers the releases of the
top from release 2.1 on, and steps by one with every release, whether it is a new
base layout or a metal-only change of one, so software can tell every part from
the others. A new base layout sets its value at synthesis, and a metal change
sets it in the layout.

Each revision bit is driven by one of two tie cells, a tie-high and a tie-low
that stand side by side, and the other stays open. A bit is therefore set in the
layout by one via or wire, with no change to the base layers.

Size
----

``FIR_MULTS`` is the sizing parameter, an even number from 4 to 14, in
``txdfe_pkg``. The first synthesis of the partition gave 42,621 cells with 12
multipliers and 44,990 with 14, so ``FIR_MULTS`` is 14, the nearest to the
planned 48,000 cells a partition. A 30.72 Msps subband then takes filters of up
to 672 taps. The top's own logic synthesized to 14,490 cells, well below the
planned 32,000, because the coefficient synthesizer computes one coefficient at a
time and the register file is small; its estimate is corrected to 15,000 cells.
The block is about 6 × 45,000 + 14,500 = 284,500 cells before the clock tree and
repair.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously. Each partition and each top
region has its own ``reset_sync``; logic behind it uses synchronous resets. The
minimum assertion lengths are:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register, station, buffer state and partition, the
       ``clk`` half of the register handshake; the register bank returns to its
       reset values
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - the AHB-Lite slave and the ``hclk`` half of the handshake

A ``clk`` reset alone leaves the AHB-Lite slave running. While the ``clk`` domain
is in reset, and for the handshake's settling time after, the slave answers every
transfer with an ERROR response; a transfer that was waiting on the handshake when
the reset came ends with ERROR. An ``hresetn`` reset alone leaves all ``clk`` logic
running; a register write whose request had reached the ``clk`` domain completes,
and no other is started. ``ahb_hreadyout`` is high from the assertion of
``hresetn`` until the slave leaves reset, and an address phase that the slave
samples while it is in reset, the edge that ends the reset included, gets an
ERROR response and is not performed (see :doc:`interface`, AHB-Lite).
``sym_ready`` and ``sym_free`` are held low while ``rst_n`` is low and until the
stations behind them are out of reset.

After ``rst_n`` the top computes and broadcasts the twiddle table (about 2,000
cycles), and each partition zeros its history. Nothing is played before the first
strobe.

Scan and clock gating
---------------------

Every flop except the reset and clock-crossing synchronizers' flops is a scan flop.
Clock gates are ICG cells behind ``clock_gate`` with ``scan_en`` on their test
enable, and are enabled while their domain's reset is asserted. A partition has 4
scan chains and the top 4 of its own; the top's ports ``scan_in[27:0]`` and
``scan_out[27:0]`` carry partition ``p``'s chain ``c`` at index 4·p + c and the top's
chains at 24 to 27. The chains are stitched after placement, and no chain ends on
a synchronizer's first stage. In scan shift every clock runs at 5 ns.

Clock gate table
----------------

The table gives every clock gate with the banks behind it and its enable, and
every bank that stays on the free clock although it holds its value or
accumulates, with the reason. A bank is named as in the synthesized netlist of its
level, by the register's hierarchical name without its last bit index, and ``*``
matches any part of a name. The flops column counts the bank's flops in that
netlist. The clock is the gate instance that clocks the bank, or ``free``.

A flop holds when its next state, as a function of its own output and of the
other inputs of its cone, depends on its output, is positive unate in it, and
equals it for some input. Every bank with 8 or more such flops has a row, on the
free clock or behind a gate, whose reason says why the multiplexer stays. A
register that holds through an adder (an accumulator or a counter) is not seen as
holding by that rule, so it is named here as well.

Every enable is ORed with its domain's reset, and every gate has ``scan_en`` on
its test enable. Each enable comes from a flop through at most a few gates, since
a gate's clock pin is reached earlier than its registers' by the tree behind it.
The SRAM macros' clocks stay ungated: their chip enables already gate the access,
and a gate would move the macros' clock arrival, which the coefficient and history
reads beside the multiplier array cannot spare. The reset and clock-crossing
synchronizers stay on the free clock, and so do the port registers at each
level's boundary, whose arrival is budgeted from the mean.

In a partition whose subband is disabled, only these are clocked: the register
file, the input and timing units, the port registers, the NCO's phase and step
(they advance on every ``y_tick`` from the first strobe, enabled or not), the
sine and cosine stages behind them, and the FIR history clear, which runs for 132
cycles after ``run`` falls.

.. list-table::
   :header-rows: 1

   * - level
     - bank
     - flops
     - clock
     - enable or reason
   * - ``subband``
     - ``u_fir.u_mac.*_operand``
     - 560
     - ``u_fir.u_mac.u_operand_gate``
     - ``tap``, the schedule's tap-cycle flag
   * - ``subband``
     - ``u_fir.u_mac.pre_*``
     - 238
     - ``u_fir.u_mac.u_pre_add_gate``
     - ``tap_delay[0]``, with the pre-add banks ``one_*``, ``two_*`` and ``negate_*``
   * - ``subband``
     - ``u_fir.u_mac.slice_*``
     - 1,176
     - ``u_fir.u_mac.u_slice_gate``
     - ``tap_delay[1]``
   * - ``subband``
     - ``u_fir.u_mac.column_*``
     - 192
     - ``u_fir.u_mac.u_column_gate``
     - ``tap_delay[2]``
   * - ``subband``
     - ``u_fir.u_mac.step_*``
     - 72
     - ``u_fir.u_mac.u_step_gate``
     - ``tap_delay[3]``
   * - ``subband``
     - ``u_fir.u_mac.acc_*``
     - 84
     - ``u_fir.u_mac.u_acc_gate``
     - ``tap_delay[4]``. Accumulators, which hold through their adder; gated with the chain, so that no held operand is added again
   * - ``subband``
     - ``u_fir.u_mac.z_*``
     - 32
     - ``u_fir.u_mac.u_result_gate``
     - ``capture``, registered a cycle ahead
   * - ``subband``
     - ``u_fir.u_history.newer_read``
     - 256
     - ``u_fir.u_history.u_newer_read_gate``
     - a read of the newer history macro, registered
   * - ``subband``
     - ``u_fir.u_history.older_read``
     - 256
     - ``u_fir.u_history.u_older_read_gate``
     - a read of the older history macro, registered
   * - ``subband``
     - ``u_fir.u_history.boundary``
     - 256
     - ``u_fir.u_history.u_boundary_gate``
     - ``boundary_load``
   * - ``subband``
     - ``u_fir.u_history.near_current``
     - 256
     - ``u_fir.u_history.u_near_current_gate``
     - ``prime`` or a move of the near window
   * - ``subband``
     - ``u_fir.u_history.far_current``
     - 256
     - ``u_fir.u_history.u_far_current_gate``
     - ``prime`` or a move of the far window
   * - ``subband``
     - ``u_fir.u_history.g_lane[*].assembly_lane``
     - 256
     - ``u_fir.u_history.g_lane[*].u_assembly_gate``
     - the history clear, or a sample for lane *k*; 8 gates of 32 flops. The clear keeps this gate open while ``run`` is low
   * - ``subband``
     - ``u_fir.u_coef.queue``
     - 256
     - ``u_fir.u_coef.u_queue_gate``
     - an accepted coefficient word
   * - ``subband``
     - ``u_fir.u_coef.read_at_macro``
     - 256
     - ``u_fir.u_coef.u_read_at_macro_gate``
     - a read of the coefficient macro, registered
   * - ``subband``
     - ``u_fir.u_coef.read_at_array``
     - 256
     - ``u_fir.u_coef.u_read_at_array_gate``
     - the same read a cycle later
   * - ``subband``
     - ``u_fir.u_coef.current``
     - 256
     - ``u_fir.u_coef.u_current_gate``
     - ``prime`` or a move of the coefficient window
   * - ``subband``
     - ``u_fir.u_schedule.*_left``
     - 19
     - ``u_fir.u_schedule.u_step_gate``
     - ``start`` or ``active``, with ``active``, ``remain``, ``step_first``, the ``*_pos`` and ``*_next`` banks (60 flops). The ``*_left`` and ``*_next`` counts keep a multiplexer on their read flag, which is decoded in the same cycle
   * - ``subband``
     - ``u_fir.u_schedule.*_next``
     - 18
     - ``u_fir.u_schedule.u_step_gate``
     - as above
   * - ``subband``
     - ``u_fir.u_schedule.g_stage[*].position``
     - 56
     - ``u_fir.u_schedule.g_stage[*].u_position_gate``
     - ``active``, then ``tap_delay[0]`` to ``[2]`` for stages 1 to 3
   * - ``subband``
     - ``u_fir.u_schedule.*_request_addr``
     - 12
     - ``u_fir.u_schedule.u_request_gate``
     - ``stepped``, registered
   * - ``subband``
     - ``u_fir.u_schedule.clear_count``
     - 8
     - ``u_fir.u_schedule.u_clear_gate``
     - the history clear (``!run`` and not done), or a count still to clear; open while ``run`` is low
   * - ``subband``
     - ``u_fir.u_schedule.count``
     - 9
     - ``u_fir.u_schedule.u_count_gate``
     - ``x_valid`` or the history clear
   * - ``subband``
     - ``u_fir.u_schedule.length``
     - 6
     - ``u_fir.u_schedule.u_sample_gate``
     - ``x_valid``, with ``phase``, ``group`` and ``bank`` (16 flops)
   * - ``subband``
     - ``u_symbol_path.u_input.held``
     - 32
     - ``u_symbol_path.u_input.u_held_gate``
     - an accepted word
   * - ``subband``
     - ``u_symbol_path.u_input.count``
     - 10
     - ``u_symbol_path.u_input.u_count_gate``
     - ``!run``, a start word or a body word
   * - ``subband``
     - ``u_symbol_path.u_buffer.g_buffer[*].g_macro[*].read_data``
     - 256
     - ``u_symbol_path.u_buffer.g_buffer[*].g_macro[*].u_read_gate``
     - a read of that macro, registered; 4 gates of 64 flops
   * - ``subband``
     - ``u_symbol_path.u_ifft.tw_count``
     - 9
     - ``u_symbol_path.u_ifft.u_tw_count_gate``
     - a twiddle write while the table is not loaded
   * - ``subband``
     - ``u_symbol_path.u_ifft.step``
     - 10
     - ``u_symbol_path.u_ifft.u_stage_gate``
     - ``start`` or the end of a stage, with ``scale_bits``, ``low`` and ``last_stage`` (29 flops)
   * - ``subband``
     - ``u_symbol_path.u_ifft.cycle``
     - 11
     - ``u_symbol_path.u_ifft.u_cycle_gate``
     - ``start`` or ``busy``
   * - ``subband``
     - ``u_symbol_path.u_ifft.read_pair``
     - 8
     - ``u_symbol_path.u_ifft.u_read_pair_gate``
     - ``start``, the end of a stage, or a read of a y word
   * - ``subband``
     - ``u_symbol_path.u_ifft.write_pair``
     - 8
     - ``u_symbol_path.u_ifft.u_write_pair_gate``
     - ``start``, the end of a stage, or a write of a y word
   * - ``subband``
     - ``u_symbol_path.u_ifft.mem_addr``
     - 9
     - ``u_symbol_path.u_ifft.u_mem_addr_gate``
     - a read or write of the working memory, with ``write_sel`` (10 flops)
   * - ``subband``
     - ``u_symbol_path.u_ifft.first_angle``
     - 9
     - ``u_symbol_path.u_ifft.u_first_angle_gate``
     - ``start``, the end of a stage, or phase 2 while ``busy``
   * - ``subband``
     - ``u_symbol_path.u_ifft.angle``
     - 9
     - ``u_symbol_path.u_ifft.u_angle_gate``
     - ``busy`` in an even phase
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.x_word``
     - 64
     - ``u_symbol_path.u_ifft.u_butterfly.u_phase3_gate``
     - ``busy`` in phase 3
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.y_word``
     - 64
     - ``u_symbol_path.u_ifft.u_butterfly.u_phase0_gate``
     - ``busy`` in phase 0, with ``word_x_low`` (96 flops)
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.word_y_high``
     - 32
     - ``u_symbol_path.u_ifft.u_butterfly.u_phase2_gate``
     - ``busy`` in phase 2
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.word_x_high``
     - 32
     - ``u_symbol_path.u_ifft.u_butterfly.u_x_high_gate``
     - ``busy`` in an even phase of an x half
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.word_y_low``
     - 32
     - ``u_symbol_path.u_ifft.u_butterfly.u_y_low_gate``
     - ``busy`` in an even phase of a y half
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.a_delay[*]``
     - 96
     - ``u_symbol_path.u_ifft.u_butterfly.u_odd_gate``
     - ``busy`` in an odd phase, with ``u_*``, ``v_*`` and ``b_q`` (180 flops)
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.sine``
     - 16
     - ``u_symbol_path.u_ifft.u_butterfly.u_even_gate``
     - ``busy`` in an even phase, with ``cosine``, ``b_i`` and ``upper`` (49 flops)
   * - ``subband``
     - ``u_symbol_path.u_ifft.u_butterfly.p*``
     - 114
     - ``u_symbol_path.u_ifft.u_butterfly.u_multiply_gate``
     - ``busy``: the multiplier pipeline, sum and rescale (203 flops)
   * - ``subband``
     - ``u_symbol_path.u_cp.location``
     - 10
     - ``u_symbol_path.u_cp.u_tick_gate``
     - the sample tick, with ``pos`` and ``play_buf`` (21 flops)
   * - ``subband``
     - ``u_symbol_path.u_cp.x_i``
     - 16
     - ``u_symbol_path.u_cp.u_sample_gate``
     - a played sample, two ticks ahead
   * - ``subband``
     - ``u_sb_timing.next_start``
     - 20
     - ``u_sb_timing.u_slot_gate``
     - not ticking, a resync, not synced, or a tick (``tick_due``, a cycle ahead), with ``slot_num`` and ``slot_parity`` (26 flops). The slot registers keep a multiplexer on whether a tick starts a slot, a 20-bit compare known only in that cycle
   * - ``subband``
     - ``u_sb_timing.g_due[*].entry``
     - 80
     - ``u_sb_timing.g_due[*].u_due_gate``
     - a played first sample written to due entry *k*; 4 gates of 20 flops
   * - ``subband``
     - ``u_sb_timing.count``
     - 20
     - free
     - counts in every cycle of every mode
   * - ``subband``
     - ``u_sb_timing.x_position``
     - 20
     - free
     - loads in every cycle of every mode
   * - ``subband``
     - ``u_sb_regs.g_pair[*].pair``
     - 256
     - ``u_sb_regs.g_pair[*].u_pair_gate``
     - a ``COEF_DATA`` write to lane *k*; 8 gates of 32 flops
   * - ``subband``
     - ``u_sb_regs.nco_freq``
     - 15
     - ``u_sb_regs.u_nco_freq_gate``
     - a write of the NCO frequency
   * - ``subband``
     - ``u_sb_regs.scale``
     - 10
     - ``u_sb_regs.u_scale_gate``
     - a write of the scale
   * - ``subband``
     - ``u_sb_regs.coef_ptr``
     - 8
     - ``u_sb_regs.u_coef_ptr_gate``
     - a ``COEF_PTR`` or ``COEF_DATA`` write
   * - ``subband``
     - ``u_sb_regs.tw_count``
     - 9
     - ``u_sb_regs.u_tw_count_gate``
     - a twiddle write
   * - ``subband``
     - ``u_interp.window_*[*]``
     - 128
     - ``u_interp.u_window_gate``
     - ``z_valid``, or the clear of a stopped window
   * - ``subband``
     - ``u_interp.inner_*``
     - 34
     - ``u_interp.u_diff_gate``
     - a move of the window, with ``outer_*`` and ``lead_*`` (104 flops)
   * - ``subband``
     - ``u_interp.x1_i``
     - 16
     - ``u_interp.u_poly_gate``
     - a move of the window a cycle later, with ``x1_q``, ``d1_*``, ``d2_*`` and ``d3_*`` (144 flops)
   * - ``subband``
     - ``u_interp.*_s1``
     - 194
     - ``u_interp.u_stage1_gate``
     - ``y_tick`` while the subband is enabled
   * - ``subband``
     - ``u_interp.*_s2``
     - 114
     - ``u_interp.u_stage2_gate``
     - ``y_tick`` delayed to stage 2
   * - ``subband``
     - ``u_interp.*_s3``
     - 162
     - ``u_interp.u_stage3_gate``
     - ``y_tick`` delayed to stage 3
   * - ``subband``
     - ``u_interp.*_s4``
     - 80
     - ``u_interp.u_stage4_gate``
     - ``y_tick`` delayed to stage 4
   * - ``subband``
     - ``u_interp.*_s5``
     - 122
     - ``u_interp.u_stage5_gate``
     - ``y_tick`` delayed to stage 5
   * - ``subband``
     - ``u_interp.y_*``
     - 32
     - ``u_interp.u_output_gate``
     - ``y_tick`` delayed to the output
   * - ``subband``
     - ``u_nco.phase``
     - 15
     - ``u_nco.u_phase_gate``
     - the phase tick, which comes on every ``y_tick`` from the first strobe, enabled or not. An accumulator
   * - ``subband``
     - ``u_nco.step``
     - 15
     - ``u_nco.u_step_gate``
     - the phase tick of a subframe mark, enabled or not
   * - ``subband``
     - ``u_nco.*_slice[*]``
     - 160
     - ``u_nco.u_product_gate``
     - ``y_valid`` and the cycle after (161 flops)
   * - ``subband``
     - ``u_nco.*_product``
     - 64
     - ``u_nco.u_pair_gate``
     - the two cycles after the products (65 flops)
   * - ``subband``
     - ``u_nco.out_i``
     - 17
     - ``u_nco.u_out_i_gate``
     - the I result, or the fall of ``run``
   * - ``subband``
     - ``u_nco.out_q``
     - 17
     - ``u_nco.u_out_q_gate``
     - the Q result, or the fall of ``run``
   * - ``subband``
     - ``u_nco.u_sincos.*``
     - 849
     - ``u_nco.u_sincos.g_gate.g_stage[*].u_stage_gate``
     - a new phase (``phase_loaded``) delayed to each of the 11 stages (839 flops)
   * - ``subband``
     - ``u_nco.u_sincos.g_gate.stage_valid``
     - 10
     - free
     - the stage enables, which shift in every cycle
   * - ``subband``
     - ``word_data``
     - 32
     - free
     - port register of ``sym_data`` (skid station main entry). Its arrival is budgeted from the mean, so it stays on the free clock with its multiplexer
   * - ``subband``
     - ``skid_data``
     - 32
     - free
     - port register of ``sym_data`` (skid entry), as ``word_data``
   * - ``subband``
     - ``cw_data_q``
     - 32
     - free
     - port register of ``cw_data``; loads in every cycle
   * - ``subband``
     - ``cw_addr_q``
     - 8
     - free
     - port register of ``cw_addr``; loads in every cycle
   * - ``subband``
     - ``smp_i``
     - 17
     - free
     - port register of ``smp_i``; loads in every cycle
   * - ``subband``
     - ``smp_q``
     - 17
     - free
     - port register of ``smp_q``; loads in every cycle
   * - ``subband``
     - ``u_reset_sync.*``
     - 2
     - free
     - reset synchronizer, asserted asynchronously
   * - ``txdfe``
     - ``u_sta_*_smp*.g_plain.g_data.data_q``
     - 204
     - ``u_sta_*_smp*.g_plain.g_data.g_gate.u_data_gate``
     - the incoming sample valid (a partition's ``smp_valid`` or the station before); 6 gates of 34 flops
   * - ``txdfe``
     - ``u_hub_smp*.g_plain.g_data.data_q``
     - 204
     - ``u_hub_smp*.g_plain.g_data.g_gate.u_data_gate``
     - the incoming sample valid; 6 gates of 34 flops
   * - ``txdfe``
     - ``u_sta_*_cw.g_plain.g_data.data_q``
     - 80
     - ``u_sta_*_cw.g_plain.g_data.g_gate.u_data_gate``
     - any incoming coefficient write; 2 gates of 40 flops
   * - ``txdfe``
     - ``u_sta_*_sym.g_skid.*_data``
     - 160
     - ``u_sta_*_sym.g_skid.g_gate.u_payload_gate``
     - a full skid entry or any incoming symbol valid; 2 gates, 166 flops with the tag flags. The main and skid entries keep their multiplexer, which serves the backpressure
   * - ``txdfe``
     - ``u_steer.u_port.g_skid.*_data``
     - 80
     - free
     - port registers of ``sym_data`` and ``sym_tag`` at the west end, budgeted from the mean
   * - ``txdfe``
     - ``u_steer.hold[*]``
     - 30
     - ``u_steer.u_hold_gate``
     - a start word, or any hold count not zero
   * - ``txdfe``
     - ``u_sum6.g_input[*].*_q``
     - 204
     - ``u_sum6.g_input[*].u_input_gate``
     - ``in_valid[p]``, the hub station's flag; 6 gates of 34 flops
   * - ``txdfe``
     - ``u_sum6.*_pair[*]``
     - 108
     - ``u_sum6.u_pair_gate``
     - any input valid
   * - ``txdfe``
     - ``u_sum6.*_four``
     - 38
     - ``u_sum6.u_partial_gate``
     - the pair sums' valid, with ``*_two`` and ``shift_2`` (78 flops)
   * - ``txdfe``
     - ``u_sum6.smp_i``
     - 16
     - free
     - port register of ``smp_i``; loads in every cycle
   * - ``txdfe``
     - ``u_sum6.smp_q``
     - 16
     - free
     - port register of ``smp_q``; loads in every cycle
   * - ``txdfe``
     - ``u_timing_gen.count``
     - 20
     - ``u_timing_gen.u_count_gate``
     - running, or a ``sym_sync``, with ``count_end`` (21 flops). A counter
   * - ``txdfe``
     - ``u_timing_gen.number``
     - 8
     - ``u_timing_gen.u_number_gate``
     - the end of a count, or a ``sym_sync``
   * - ``txdfe``
     - ``u_align_check.slot_left``
     - 15
     - ``u_align_check.u_reference_gate``
     - the common count running or restarting, as at ``u_timing_gen.u_count_gate``, with ``reference``, ``slot_start`` and ``slot_index`` (19 flops). A counter
   * - ``txdfe``
     - ``u_align_check.settle[*]``
     - 24
     - ``u_align_check.u_settle_gate``
     - a register forward waiting, or any settle count not zero; 6 counts of 4 flops. Counters
   * - ``txdfe``
     - ``u_reg_bank.addr_q``
     - 10
     - ``u_reg_bank.u_copy_gate``
     - a synchronized request while idle, with ``write_q`` and ``wdata_q`` (37 flops)
   * - ``txdfe``
     - ``u_reg_bank.error_q``
     - 26
     - ``u_reg_bank.u_error_gate``
     - any error event, the alignment check's pulses included, or a register write. Each bit is a sticky flag with write-one-to-clear, so the bank keeps its multiplexer
   * - ``txdfe``
     - ``u_reg_bank.filter``
     - 132
     - ``u_reg_bank.u_config_gate``
     - a register write, with ``mode``, ``nco`` and ``scale`` (312 flops). Each register keeps the multiplexer of its address decode, too deep for an enable
   * - ``txdfe``
     - ``u_reg_bank.nco[*]``
     - 90
     - ``u_reg_bank.u_config_gate``
     - as ``filter``
   * - ``txdfe``
     - ``u_reg_bank.scale[*]``
     - 60
     - ``u_reg_bank.u_config_gate``
     - as ``filter``
   * - ``txdfe``
     - ``u_reg_bank.fwd_data``
     - 32
     - ``u_reg_bank.u_buffer_gate``
     - a register write while no forward waits, with ``fwd_addr`` and ``fwd_mask`` (46 flops)
   * - ``txdfe``
     - ``u_reg_bank.rdata``
     - 32
     - ``u_reg_bank.u_read_gate``
     - a register read. The load condition stays, so that ``rdata`` holds through a ``clk`` reset in the middle of a read
   * - ``txdfe``
     - ``u_cw_arbiter.cw_data``
     - 32
     - ``u_cw_arbiter.u_word_gate``
     - a granted write slot, with ``cw_addr`` (40 flops)
   * - ``txdfe``
     - ``u_coef_synth.wr_data``
     - 32
     - ``u_coef_synth.u_buffer_gate``
     - a coefficient, twiddle or pair write, with ``wr_addr`` and ``wr_mask`` (46 flops)
   * - ``txdfe``
     - ``u_coef_synth.twiddle_index``
     - 9
     - ``u_coef_synth.u_twiddle_gate``
     - a twiddle issued while the table is built
   * - ``txdfe``
     - ``u_coef_synth.u_sincos.*``
     - 839
     - ``u_coef_synth.u_sincos_gate``
     - ``datapath_on``: a job, the twiddle table, or results still in the pipeline (839 flops)
   * - ``txdfe``
     - ``u_coef_synth.bw_q``
     - 16
     - ``u_coef_synth.u_datapath_gate``
     - ``datapath_on`` (567 flops). The job parameters, the two phase accumulators, the divider and the result words keep their multiplexers: each loads at one step of a job while the gate is open for the whole job
   * - ``txdfe``
     - ``u_coef_synth.coef_low``
     - 16
     - ``u_coef_synth.u_datapath_gate``
     - as above
   * - ``txdfe``
     - ``u_coef_synth.coef_q``
     - 16
     - ``u_coef_synth.u_datapath_gate``
     - as above
   * - ``txdfe``
     - ``u_coef_synth.sine_q``
     - 16
     - ``u_coef_synth.u_datapath_gate``
     - as above
   * - ``txdfe``
     - ``u_coef_synth.window_q``
     - 15
     - ``u_coef_synth.u_datapath_gate``
     - as above
   * - ``txdfe``
     - ``u_coef_synth.step_q``
     - 19
     - ``u_coef_synth.u_datapath_gate``
     - as above
   * - ``txdfe``
     - ``u_coef_synth.quotient``
     - 16
     - ``u_coef_synth.u_datapath_gate``
     - as above
   * - ``txdfe``
     - ``u_coef_synth.acc_*``
     - 40
     - ``u_coef_synth.u_datapath_gate``
     - as above. Accumulators
   * - ``txdfe``
     - ``u_ahb_slave.req_addr``
     - 10
     - ``u_ahb_slave.u_address_gate``
     - an address phase that starts a transfer (``hclk``), with ``req_write`` (11 flops). The enable comes from the AHB-Lite input ports, since the address phase lasts one ``hclk`` cycle, with 1,000 ps of the 2,000 ps period. The load condition stays, so that the request holds through an ``hresetn`` reset
   * - ``txdfe``
     - ``u_ahb_slave.req_wdata``
     - 26
     - ``u_ahb_slave.u_data_gate``
     - the data phase of a write (``hclk``); the load condition stays, as for ``req_addr``
   * - ``txdfe``
     - ``u_ahb_slave.ahb_hrdata``
     - 32
     - free
     - port register of ``ahb_hrdata``
   * - ``txdfe``
     - ``u_reset_*``
     - 6
     - free
     - reset synchronizers of the west end, the hub and ``hresetn``


Spare cells
-----------

From release 2.1 both levels carry groups of spare cells, so that a fix after
the base masks needs only metal masks. A group holds the cells of a small fix,
all RVT, with its own tie cells to hold their inputs:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``INVx1``
     - 2
   * - ``NAND2x1``
     - 2
   * - ``NOR2x1``
     - 2
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx2``
     - 1 each
   * - ``SDFHx1`` (scan flip-flop), ``ICGx1`` (clock gate)
     - 1 each
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each

The groups stand on a grid over each level's standard-cell area, so that every
unit's logic lies within 40 um of a group in a partition and 60 um at the top.
That puts 35 groups (490 cells, 0.9% of the partition's cells) in a partition and
15 groups (210 cells, 1.0%) at the top, one in the hub, the band and each station
row. :doc:`floorplan` gives the grid and the distances. Spares are not counted
against the cell estimates of the statement of work.

Every spare instance and net carries the prefix ``spare_``. The groups are
inserted after the scan stitch, so no spare joins a chain. The inputs of a spare
are tied to its group's tie cells, the clock pins of its flip-flop and clock gate
included, so that neither is a sink of the clock tree. Its outputs are open.
Spares are dont_touch, except the flip-flop and the clock gate. The flow's
scripts and the project's checks that walk flip-flops, clock gates or tie cells
leave spares out and count them apart. A spare in use, one whose output drives a
load or whose input hangs on anything but its group's ties, stops the flow and
fails the checks of a base layout. On a layout changed by a metal ECO, the spares
that the ECO uses are listed by the ECO and are in use by design (:doc:`eco`).

The revision field of ``ID`` (see Identification above) is the other provision
for metal changes. Its tie pairs are dont_touch from synthesis on, and each pair
is placed abutting by the placement stage and checked on the routed top.
