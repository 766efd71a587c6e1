txdfe microarchitecture
=======================

This document gives the units inside each level and the signals between them. The
function and numerics are in :doc:`specification`; the ports of both levels are in
:doc:`interface`.

Partition
---------

The partition ``subband`` registers every input at its boundary and drives every
output from a register. Its logic is reset by the synchronous ``rst`` of its own
``reset_sync``. It contains four groups:

.. list-table::
   :header-rows: 1

   * - group
     - modules
   * - symbol path
     - ``symbol_path`` with ``sb_input``, ``symbol_buffer``, ``ifft`` and ``cp_insert``
   * - filter
     - ``fir``, with the history and coefficient macros
   * - output
     - ``interp``, ``nco`` with ``sincos``
   * - control
     - ``sb_regs``, ``sb_timing``

Run state
^^^^^^^^^

``sb_timing`` holds ``run`` and ``ticking``. ``run`` is set as soon as ``MODE``
enables a supported combination and the FIR reports its history zeroed, and is
cleared at once when ``MODE`` clears enable. ``μ`` and the size are taken from
``MODE`` when ``run`` is set and held while it stays set. ``ticking`` is ``run`` once
the partition has seen a strobe since reset. Sample ticks come only while
``ticking`` is set, and the FIR, the interpolator and the NCO take ``ticking`` as their
run input, so the FIR zeros its history and takes a swap at once until the
first strobe. The symbol path takes ``run``: while it is clear every buffer is
EMPTY. The partition takes symbols (``accept``) while ``run`` is set, the twiddles
are loaded and a bank has been swapped in, so symbols for the first slots can be
loaded before the first strobe.

Ticks and latencies
^^^^^^^^^^^^^^^^^^^

All latencies are fixed, so the alignment rule holds by construction.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - timing
   * - ``x_tick``
     - ``sb_timing``
     - every ``S`` cycles while ``ticking``, at E(S) + i·S cycles after the strobe
       for subband sample i
   * - ``x_valid``
     - ``symbol_path``
     - exactly ``CP_LAT`` = 4 cycles after ``x_tick``
   * - ``z_valid``
     - ``fir``
     - exactly ``FIR_LAT`` = S + 32 cycles after ``x_valid``
   * - ``y_tick``
     - ``sb_timing``
     - every third cycle after the first strobe, with the phase ``u``
   * - ``smp_valid``
     - ``subband``
     - a fixed number of cycles after ``y_tick``

``sb_timing`` derives E(S) from ``T_ALIGN`` and these latencies.

Signals between the groups
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``run``, ``ticking``, ``mu``, ``nsize``, ``rate``
     - ``sb_timing``
     - all
     - run state, held spacing and size; ``rate`` is 0, 1, 2 for S = 48, 96, 192
   * - ``accept``
     - ``subband``
     - ``symbol_path``
     - symbols may be taken
   * - ``x_tick``, ``slot_first``, ``slot_num[4:0]``, ``slot_parity``
     - ``sb_timing``
     - ``symbol_path``
     - sample tick; this tick is the first sample of slot ``slot_num`` of a half
       subframe of parity ``slot_parity``
   * - ``scale[9:0]``
     - ``sb_regs``
     - ``symbol_path``
     - IFFT stage scaling, sampled at each transform start
   * - ``tw_we``, ``tw_addr[7:0]``, ``tw_data[31:0]``
     - ``sb_regs``
     - ``symbol_path``
     - twiddle write
   * - ``x_valid``, ``x_i``, ``x_q``, ``x_first``, ``x_play``
     - ``symbol_path``
     - ``fir``
     - sample; first sample of a slot; the slot plays a symbol
   * - ``played``
     - ``symbol_path``
     - ``sb_timing``
     - with ``x_valid`` and ``x_first``: this slot plays a symbol
   * - ``free``, ``late``, ``error``
     - ``symbol_path``
     - ``subband``
     - status: free buffer, late symbol discarded, protocol error
   * - ``coef_we``, ``coef_word[4:0]``, ``coef_data[255:0]``
     - ``sb_regs``
     - ``fir``
     - one assembled word for the idle bank
   * - ``len0[5:0]``, ``len1[5:0]``
     - ``sb_regs``
     - ``fir``
     - bank lengths in words
   * - ``swap_req``, ``swap_cancel``
     - ``sb_regs``
     - ``fir``
     - one-cycle pulses from ``BANK_CTRL``
   * - ``bank``, ``pending``, ``bank_ok``, ``coef_drop``
     - ``fir``
     - ``subband``
     - bank status; ``coef_drop`` pulses when a word is dropped
   * - ``hist_done``
     - ``fir``
     - ``sb_timing``
     - history zeroed since ``run`` was last clear
   * - ``z_valid``, ``z_i``, ``z_q``
     - ``fir``
     - ``interp``
     - filtered sample
   * - ``y_tick``, ``u[5:0]``
     - ``sb_timing``
     - ``interp``
     - output tick and phase
   * - ``y_valid``, ``y_i``, ``y_q``
     - ``interp``
     - ``nco``
     - interpolated sample
   * - ``nco_freq[14:0]``
     - ``sb_regs``
     - ``nco``
     - frequency, taken at each subframe mark
   * - ``mark``, ``subframe_mark``, ``first``
     - ``sb_timing``
     - ``subband``
     - output flags, aligned with the ``nco`` output

Top
---

The top's ``clk`` logic is in two regions, the band's west end (``steer`` and the
first symbol station) and the hub's south half (everything else in ``clk``), each
with its own ``reset_sync``. The ``hclk`` logic (``ahb_slave``) is at the hub's north
end with its own ``reset_sync``.
