Reference model
===============

The reference model computes the output of txdfe to the bit from its register
settings and symbols. It is written in Python 3 with numpy and nothing else, and
follows :doc:`specification` step by step in integers, so that the top-level
testbench can compare every output sample exactly. ``FIR_MULTS`` is read from the
RTL package, and the model fails if it cannot find it.

Organization
------------

``model/txdfe_model.py`` holds one function for each step. Every function works
on numpy ``int64`` arrays.

.. list-table::
   :header-rows: 1

   * - step
     - functions
   * - sine and cosine
     - ``sincos16``, ``quarter_sine``
   * - twiddle table
     - ``twiddle_table``, ``twiddle``, ``twiddle_words``
   * - coefficient synthesizer
     - ``synth_coefficients``, ``coefficient_pairs``
   * - inverse FFT
     - ``ifft_buffer`` (bit-reversed buffer), ``ifft_body`` (time order)
   * - slots and cyclic prefix
     - ``prefix_length``, ``slot_length``, ``slot_start``, ``slot_outcome``
   * - subband FIR
     - ``fir_kernel``, ``fir_accumulate``, ``fir``, ``fir_limit``
   * - interpolator
     - ``interp_position``, ``catmull_rom``, ``interpolate``
   * - NCO and mixer
     - ``subframe_marks``, ``samples_since_mark``, ``nco_phase``, ``mix``
   * - summation
     - ``sum6``, ``part_limit``
   * - alignment check
     - ``slot_grid``, ``reference_marks``, ``reference_count``, ``hub_flags``,
       ``ModeWrite``, ``mode_disarm``, ``armed_windows``, ``check_alignment``,
       ``alignment_errors``

``block_output`` gives the top output for any set of output sample numbers. It
takes one ``Partition`` per subband, the symbols and ``SUM_SHIFT``. A partition
carries its enable, μ, size, ``SCALE``, its NCO words with the subframe mark from
which each applies, and its filter banks with the slot at which each is swapped
in. Its ``stop`` field is the output sample of a ``MODE`` write that clears
enable, and ``restart`` that of a later one that sets it again. A ``Symbol``
carries its partition, half subframe, slot and its ``N`` subcarrier words, and
is marked ``discarded`` when it is late or ``dropped`` when a stop empties its
buffer. Neither kind plays. Output sample 0 is the first ``smp_mark`` at the
top, and ``smp_mark`` follows at every multiple of 245,760. A disabled partition,
or one programmed with an unsupported combination, contributes zeros, and so
does a stopped one from ``stop`` until ``restart``.

The model of release 1.1, folded into this tree in release 2.0, adds the
clipped-sum flag:
``sum6_clipped`` and ``block_clipped`` give it for every output sample, and
``error_next`` updates ``ERROR`` at one edge, where a flag raised in the cycle
of its clear stays set. Its self-tests cover the thresholds at shifts 0, 1 and
3, a set against a clear, the clip run's stimulus, and that no committed case
clips, and ``gen_cases.py`` stops if a case would.

In release 2.2 ``SUM_SHIFT`` resets to 3, which the model holds as
``SUM_SHIFT_RESET``. ``block_output`` and
``block_clipped`` take the reset value when no shift is given, and a case that
never writes ``SUM_SHIFT`` is computed at it. ``part_limit`` gives the largest
part for which no sum of six parts can clip at a shift: 5,461 at 0, 10,922 at 1
and 43,689 at the reset value. The self-tests check these limits, that the
``reset_shift`` case writes no ``SUM_SHIFT`` and keeps every part within the
limit, that one step more on any of its levels would exceed it, and that
the generator stops the case when it is given a shift of 1 or a lower limit.

Release 3.0 adds the alignment check of ``ERROR[25:20]``, whose rule is given
in the section "Alignment check" of :doc:`specification`. ``ID`` reads
the value in :doc:`interface` (``BLOCK_ID``). A ``Timing`` holds the events of a run in cycles
counted from the cycle that samples the first ``sym_sync``: the ``sym_sync``
pulses, the cycles at which ``CTRL.run`` is cleared and set again, the timed
``MODE`` writes and the last cycle that counts.

``hub_flags`` places a partition's ``smp_mark`` and ``smp_first`` at the hub
input register. The marks come from the partition's own count, ``T_HUB`` =
99,310 cycles after every ``sym_sync`` that moves the count and every 737,280
cycles after, and go on while ``CTRL.run`` is clear. Each played slot gives a
first at its half subframe's mark plus the slot's start from ``slot_grid``, and
a first due after a strobe has moved the count is lost with the partition's
queue. ``reference_marks`` and ``reference_count`` give the hub's reference,
which runs only while the timing runs and holds its count while ``CTRL.run`` is
clear. ``armed_windows`` gives the cycles in which a partition's check is armed,
and ``check_alignment`` applies the rule within them to any lists of mark and
first cycles, so that a self-test can move or delete one. ``alignment_errors``
does both for the played symbols of a case.

The model disarms a check in the cycle in which its event is issued, except
for a ``MODE`` write, which follows the bounds of the specification's section
"Arming after a ``MODE`` write". A ``ModeWrite`` gives the cycle before the
specification's cycle 1 of the write (``anchor``), the partition, the word and,
where a simulation of the RTL has seen them, the cycle in which the write is
taken and the cycle F in which its forward leaves the buffer. With F the check
is armed from F + 16. Without it a mark 4 to 19 cycles after the anchor is not
checked, one from cycle 28 is, and one between them may be either.
``armed_windows`` gives the windows that are armed for certain, or with
``longest=False`` every window that may be armed, and ``check_alignment`` and
``alignment_errors`` return two masks: the bits that must be set and the bits
that may be set. For a case the anchor is taken at the cycle in which the
testbench issues the write, and no reference mark of a committed case comes
within 3,000 cycles after one, so the second mask is 0 for every case.

``gen_cases.py`` computes the bits of every case up to the cycle of its last
checked sample and prints them as ``align_error``. It stops if any bit is set,
because the testbench expects ``ERROR[25:20]`` to read 0 at the end of every
case. The case files do not carry the bits.

.. list-table:: Alignment check in the committed cases
   :header-rows: 1

   * - case
     - armed (cycles)
     - ``ERROR[25:20]``
   * - ``workload``, ``first_filter``, ``partial``, ``reset_shift``
     - every enabled partition from 99,310 to the end
     - 0x00
   * - ``align``
     - 99,310 to the restart at 737,280 and from 836,590 to the end,
       partition 4 only to its ``MODE`` write at 354,313
     - 0x00
   * - ``rewrite``
     - from 99,310, partitions 0, 1, 2, 3 and 5 to their ``MODE`` writes at
       102,313, partition 4 to the end
     - 0x00

The self-tests move one partition's mark 3 cycles (one output sample) late,
move a first 3 cycles off its slot start or put it on a 60 kHz slot start of a
30 or 15 kHz partition, and delete a mark, and expect exactly that partition's
bit, for each of the six in turn. A slot start without a first gives 0. The
review's case of a cleared ``CTRL.run`` (the partitions' counts running on, a
60 kHz first at cycle 1,021,486 against a count held at 262,720), a restart and
a ``MODE`` write each hold a fault off, while the same fault after the check is
armed again sets the bit, and a fault on the arming mark sets it too. The
committed cases give 0, and the generator stops on a damaged copy of the flags.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/test_model.py``
     - model self-tests, closing with ``N passed, N failed``; the exit code is
       non-zero on a failure
   * - ``python3 model/gen_cases.py``
     - writes every case into ``tests/cases`` in about two seconds
   * - ``python3 model/gen_cases.py --check``
     - compares the committed cases with a fresh generation
   * - ``python3 model/gen_cases.py NAME ...``
     - writes the named cases only

The test functions also run under pytest. The self-tests check the sine against
32767·sin within 2.5 LSB, the transform against ``numpy.fft.ifft`` within half an
LSB a stage, the FIR impulse response and its 512.5-sample group delay for
several lengths, the slot lengths and the half subframe of 737,280 cycles in
every numerology, the alignment of slot starts at output samples 0, 35,328 and
245,760, and the NCO phase across a subframe mark. They also check that a
stopped partition is silent from its stop and plays only its later symbols
after a restart, that the restart in the ``align`` case changes its output after
the boundary, that a window of that case reads saturated FIR samples, that the
committed cases match a fresh generation and that their counts and record widths
agree with their headers. Each of these checks is also run once on a
deliberately wrong constant or a damaged file and must fail there.

The case files, their formats and the testbench procedure are described in the
test cases document beside them.

Case generation
---------------

The testbench sends the symbol words in order under ``sym_free`` and
``sym_ready``, so the cycle in which a symbol arrives is not known. The generator
sorts the symbols by the cycle at which their slot is read and then runs a coarse
schedule of the input, the buffers and the transform at four corners of the
assumptions below. A case is written only if every symbol plays in its tagged
slot, or is discarded or dropped where the case wants it, at all four corners,
and if every timed register write takes effect in the same slot or subframe at
all of them.

.. list-table:: Timing assumptions of the schedule check
   :header-rows: 1

   * - item
     - range
   * - ``tim_strobe`` after ``sym_sync``
     - 4 cycles
   * - first read of ``x[0]`` after the strobe
     - ``T_ALIGN`` − 515·S − 40 cycles, ±150
   * - first bank swapped in, for a filter requested before ``sym_sync``
     - S to S + 500 cycles after the strobe
   * - symbol input
     - 1 to 2 cycles a word, 4 to 40 cycles to the buffer, 32 cycles between
       start words of one subband
   * - transform
     - N/2·log2 N to N·log2 N + 2,000 cycles, one at a time per partition
   * - filter request after the sample or cycle that releases the writes
     - 100 to 25,000 cycles
   * - NCO word in the partition after that sample
     - 20 to 3,000 cycles
   * - ``MODE`` word in the partition after that sample
     - 20 to 3,000 cycles, and 200 more after an enable

The generator prints the smallest margin between a transformed symbol and its
slot for each case. It is at least 7,800 cycles in the committed cases.

Settled rules
-------------

Where the specification leaves a choice, the model takes the narrowest reading
below, and the cases do not depend on anything wider.

* A bank swapped in at a slot start is used for the filter output of that slot's
  first prefix sample and every later one. If ``x[i0]`` is that sample, ``z[k]``
  uses the new coefficients and length for ``k`` ≥ ``i0`` and the old ones before.
* A bank swapped in before the partition has played any symbol is modelled as
  active from ``x[0]``. The history then holds only zeros, so the output is the
  same whenever the swap was taken.
* The synthesizer computes the taper over ``M`` = 16·LEN from the register. When
  ``M`` exceeds ``FIR_MULTS``/2·S, the FIR uses the first ``FIR_MULTS``/2·S of
  those coefficients. LEN 0 is taken as 1, and LEN above 32 is not modelled. No
  case programs a length over the limit.
* ``x[i]`` is zero for ``i`` < 0, and the top emits output samples from ``n`` = 0
  on.
* A subband at 7.68 Msps reads ``x[0]`` about 380 cycles after the first strobe,
  before any symbol can have been taken and transformed. Its first symbol is
  therefore placed in slot 1 or later.
* A new NCO word is used from the first subframe mark that passes the NCO after
  the word has reached the partition.
* A second ``sym_sync`` exactly one half subframe after the first leaves the
  cycle count unchanged and restarts the half-subframe number. The tags' parity
  and the subframe marks, and with them the NCO phase, follow the new numbering.
  A symbol for the first slot after the restart therefore has the parity of the
  half subframe before it, and is discarded if its buffer is ready at a slot
  start before the restart. No other restart point is modelled.
* ``SCALE`` bits for stages at or above log2 N are ignored.
* A discarded symbol plays nowhere, and its slot plays zeros.
* A partition stopped by ``MODE`` gives zeros from the sample of the write on.
  Enabled again, it has cleared its history and interpolator, so from
  ``restart`` on the model computes it from the symbols of later slots alone.
  A symbol that waits in a buffer at the stop is dropped without a late flag.
