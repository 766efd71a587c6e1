Release 3.0.1
=============

Release 3.0.1 is a verification update of release 3.0. The RTL, constraints and
flow are those of ``8343cf6``, and the release's GDS, netlists and views are
3.0's. It was judged by one run of ``make signoff SIGNOFF_RECORD=1`` in a clean
clone of ``3ae7464`` beside the locked limits (lock compared), with an empty
``HOME``. The run rebuilt both levels from synthesis to the same final DEFs as
3.0 and wrote the same figures into ``runs/signoff.csv``, which therefore did
not change.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/subband.toml``
     - ``SIGNOFF PASS subband: 28 passed``; not applicable frozen, antenna,
       rebuilt, levels, faults, record (figures written)
   * - ``signoff run signoff/txdfe.toml``
     - ``SIGNOFF PASS txdfe: 29 passed``; not applicable frozen, antenna,
       rebuilt, faults, record (figures written)
   * - flat timing of both levels
     - functional setup +11.4 ps (SS), hold +8.6 ps (FF); scan shift setup
       +2,608.7 ps, hold +12.1 ps (FF)
   * - clock across both levels
     - insertion 554.1 ps, skew 72.6 ps at SS; 344.8 ps and 48.4 ps at FF
   * - project checks of 3.0
     - four-state reset, scan shift of every chain, stage count, channels,
       floorplan and outline with the spare groups and bus spares, SLVT,
       gating coverage and its negative test, the clock gate model: all passed
   * - ``check-cell-models`` (new)
     - 255 cell kinds, 1,299,556 vectors: the alignment runs' models, the
       kit's models and ``sim/cells`` all pass; 8 damaged copies fail
   * - ``check-align-forced`` on the RTL
     - ``force_first``, ``force_mark`` and the four ``mode_force`` cases:
       BENCH PASS
   * - ``check-align-mode`` (new)
     - the four ``MODE`` cases unforced: BENCH PASS, ``ERROR`` 0
   * - ``check-align-mode-mutants`` (new)
     - ``settle_short`` caught by ``enable_early``, ``forward_kept`` by
       ``enable_taken``
   * - ``check-align-netlist``
     - the six forced runs on the routed top: BENCH PASS
   * - ``check-time-long``, ``check-time-mutant`` (new)
     - ``TIME[21]`` read at 0, 1 and 0 in 2,993,408 cycles (163 s); the mutant
       fails on the read after the second boundary (171 s)
   * - ``signoff/pending``
     - empty

The whole run took 102 minutes and ended ``sign-off: 22 passed, 0 failed``; the
machine's memory in use stayed under 14 GB. ``make handoff`` and ``make check-handoff-negative`` then passed in the same
clone in 4 minutes: the views of both levels were built and checked, the top
timed from its views alone gives setup +12.6 ps (sign-off +12.6) and hold
+8.6 ps (sign-off +10.1), and 5 of 5 and 7 of 7 damaged views were caught.

.. code-block:: text

   SIGNOFF PASS subband: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   settle_short caught by enable_early: BENCH FAIL: ERROR reads 00800000 after the MODE3 write (late mark forced), alignment flags expected 000000 (edge 115813, time 78521000)
   forward_kept caught by enable_taken: BENCH FAIL: ERROR reads 00800000 after the MODE3 write (late mark forced), alignment flags expected 000000 (edge 115813, time 78521000)
   check-time-long: BENCH PASS, TIME[21] read at 0, 1 and 0
   check-time-mutant: caught by a TIME read
   sign-off: 22 passed, 0 failed

Both final DEFs are 3.0's: the partition's sha256 is ``a0e06674fad8ddcf…`` and
the top's ``930a430842531065…``. The sign-off figures are 3.0's: partition setup
+6.5 ps (SS) and hold +9.8 ps (FF), top setup +12.6 ps and hold +10.1 ps, static
drop 0.37% and 0.73%. Coverage is 99.8% of lines and 99.8% of branches in the
partition and 99.7% and 99.1% at the top. The bench's seven runs took 92 s in
the partition's sign-off and 91 s in the top's.

Arming bounds
-------------

The bounds follow from the RTL's registers, counted in ``clk`` cycles from the
``hclk`` edge at which ``ahb_slave`` raises ``req`` (cycle 1 begins at the next
``clk`` edge):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - reason
   * - ``sync_2ff`` first stage samples ``req``
     - edge 1 or 2
     - the edges of the two clocks may come too close for edge 1
   * - ``req_sync`` high, ``reg_bank`` copies the request
     - edge 3 or 4
     - second stage, then the copy from ``IDLE``
   * - the write is taken (``mode_write``)
     - cycle 3 or 4
     - the ``ACCESS`` cycle; the buffer is empty, so there is no stall
   * - the forward leaves the buffer (F)
     - 1 to 8 cycles later: cycle 4 to 12
     - ``CW_SPACING`` = 4 leaves at most 3 cycles of gap, and a synthesizer
       write that wins the next slot adds 4
   * - ``settle`` counts 15 to 0
     - disarmed through F + 15
     - 
   * - armed at a reference mark
     - from cycle 20 at the earliest, by cycle 28 at the latest
     - F + 16

The buffer is empty when the write is taken because the previous transfer's
acknowledge must cross back to ``hclk`` (two ``hclk`` flops) before the slave
ends it, and a new request must wait for that acknowledge to fall again, which
takes far longer than a forward's 8 cycles. A write that directly follows
another transfer raises ``req`` up to 3 ``hclk`` cycles after its first
data-phase cycle; the bounds then move with the request.

The four ``MODE`` cases put the first reference mark after ``sym_sync`` into
cycle 29, 19 and 4 of an enabling write to ``MODE3`` and into cycle 3 of a
disabling write to ``MODE0``. Every case landed in its planned cycle, and the
probes of the RTL saw the write taken in cycle 3 and the forward leave in
cycle 4 in each, so the earliest arming was cycle 20:

.. list-table::
   :header-rows: 1

   * - case
     - the mark
     - unforced, RTL
     - forced late mark, RTL
     - forced late mark, routed top
   * - ``enable_late``
     - checked
     - pass, 5.5 s
     - ``ERROR[23]`` alone, 7.7 s
     - ``ERROR[23]`` alone, 7.3 s
   * - ``enable_early``
     - not checked
     - pass, 5.4 s
     - ``ERROR`` 0, 7.8 s
     - ``ERROR`` 0, 7.1 s
   * - ``enable_taken``
     - not checked
     - pass, 5.8 s
     - ``ERROR`` 0, 8.0 s
     - ``ERROR`` 0, 8.2 s
   * - ``disable_taken``
     - not checked (RTL), either (bounds)
     - pass, 6.0 s
     - ``ERROR`` 0, 6.6 s
     - ``ERROR`` 0, 7.9 s

Each case runs about 115,800 cycles. Nothing in the cases holds the forward
behind synthesizer traffic, so the upper end of F is not exercised.

Mutant draw
-----------

The partition's draw caught 28 of 30 and 19 of 20 again, now with survivors 3
and 32 (both equivalent, see :doc:`../doc/verification`) and 91 (control). In
3.0's release run the ``sincos`` adder's low bit (mutant 9) survived because
the command's proof of its equivalence ran out of its 20 s of CPU time beside
eight jobs. Here the proof ended in time, mutant 9 was replaced by the next
draw, mutant 32, and that survived. With mutant 9 applied by hand to a copy of
``8343cf6``, the seven runs from both of the command's starts passed with the
text of the unmutated bench in 84 runs (three repetitions alone and three four
at a time), with CPU times at least 3.8 times below the command's limits:

.. list-table::
   :header-rows: 1

   * - run
     - CPU time, s (12 runs)
     - limit, s
   * - ``align``
     - 49.4 to 65.9
     - 254
   * - ``clip``
     - 15.9 to 21.4
     - 86
   * - ``regs``
     - 8.6 to 12.5
     - 50
   * - ``workload``
     - 8.5 to 11.3
     - 55
   * - ``partial``
     - 9.2 to 12.1
     - 61
   * - ``rewrite``
     - 5.6 to 8.8
     - 36
   * - ``reset_shift``
     - 5.6 to 8.0
     - 37

The bench depends on nothing but its inputs, and no run sits near its limit,
so the difference lies in the command's time limit on the proof. The top's draw
caught 29 of 30 and 20 of 20, as in 3.0 (survivor 12, equivalent).

Overflow of the global route
----------------------------

The run table's overflow column was defined as the edges without a free track,
but 3.0's 6 (partition) and 5 (top) counted the gcell edges over the global
router's capacity, which is each layer's tracks less the share kept back for
detailed routing, after the first global route. Each of those edges was one
track over and still had free tracks. The router's total overflow is therefore
6 and 5 tracks, and no edge was left without a free track. The reroute after
the repair on the global wires, from which detailed routing started, left 7 and
3 tracks over the same capacity, also with free tracks, so 3.0 started detailed
routing with that overflow against the reduced capacity, though not against
the tracks. The figures are from the global route logs of the release layouts,
and a new global route of 3.0's clock tree databases repeated them. The table
now gives both columns for every row whose log remains.

.. list-table::
   :header-rows: 1

   * - level
     - first global route
     - after the repair's reroute
     - edges without a free track
   * - subband
     - 6 tracks on 6 edges
     - 7
     - 0
   * - txdfe
     - 5 tracks on 5 edges
     - 3
     - 0

Not run
-------

``make check-align-forced-negative`` is not a step of ``make signoff``; CI runs
it. ``.ci/run`` from a clean clone of ``3ae7464`` with an empty ``HOME`` took 40
minutes and ended ``19 passed, 0 failed``; there the negative step saw
``mode_force`` of ``enable_late`` fail without the forcing module, as it must
(``ERROR reads 00000000 after the MODE3 write (late mark forced), alignment
flags expected 001000``). The cell model check applies only 0 and 1, and the ``MODE`` cases never put
the forward behind synthesizer traffic.
