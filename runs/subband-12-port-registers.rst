Port registers of the write bus at the partition's pins
=======================================================

Release 3.2 lays out both levels again, since the partition's symbol input and
the top's AHB-Lite slave changed (:doc:`bench-02-port-faults`). The first layout
of the mended RTL (``bec9bdf``, flow unchanged from release 3.1) closed plain
timing at both levels, but the coupling check (``make check-coupling``) failed on
9 of the 43 bus segments, against 1 on release 3.1's layouts. The worst was cw
hub to p2 p5, +22.9 ps plain and -40.6 ps under the estimate:

.. code-block:: text

   1077.0 ^ u_subband2/input2474/Y (BUFx2_ASAP7_75t_R)     cap 10.6  slew 88.6  delay 56.3
   1147.6 ^ u_subband2/hold3077/Y (BUFx4_ASAP7_75t_R)      cap  0.6  slew 16.6  delay 70.6
          ^ u_subband2/cw_data_q[26]$_DFF_P_/D                        setup 32.9
   slack -40.6 (VIOLATED)

Inside partition 2 the input buffer at the south edge drove 60 um of wire to
the port register, which the placer had put among its loads in ``sb_regs``
(y = 61.8 um); the doubled coupling on that wire slowed the buffer and the hold
buffer behind it. The top's pass after routing, which sizes on the estimate,
stopped on this endpoint (flow's view -32.6 ps after three rounds) and left 24
others open, among them the hub's inputs from station b (smp -18.4 and -20.3 ps,
sts -23.1 ps flat).

A trial that let the pass spend more area for slack (the router's own trade
setting at 20) repeated the same three rounds cell for cell and was not kept.

Fix
---

``flow/subband/regions.tcl`` puts the write bus port registers (``cw_valid_q``,
``cw_addr_q``, ``cw_data_q``, 41 flops) and the timing port registers
(``strobe_q``, ``subframe_q``) in placement regions 5.4 um deep at the south
edge over their pins' span plus 2 um. ``check-floorplan`` holds them to the
partition's utilization (7.2% and 2.9% after placement). The register's output
now crosses the partition to ``sb_regs`` on a register-to-register path with a
whole cycle.

Result
------

Working tree build of ``0ecc1f0``, both levels from synthesis:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``bec9bdf``)
     - port registers at the pins (``0ecc1f0``)
   * - partition final stage, setup / hold (router's timer)
     - +11.5 / +10.9 ps
     - +5.7 / +7.4 ps (``sym_valid`` into ``word_tag``, and into ``skid_full``)
   * - top final stage, setup / hold
     - +8.2 / +10.3 ps
     - +12.6 / +10.2 ps
   * - flat functional setup SS / hold FF
     - +18.7 / +5.2 ps
     - +8.6 / +7.8 ps
   * - clock insertion / skew, SS
     - 591.3 / 66.4 ps
     - 566.4 / 64.7 ps
   * - segments failing under the estimate
     - 9
     - 7
   * - cw hub to p2 p5 under the estimate
     - -40.6 ps
     - -12.5 ps
   * - other failing segments under the estimate
     - down to -23.1 ps (sts station b to hub)
     - -0.5 to -1.9 ps (sym steer to p0 p3, tim hub to p2 p5, smp station a
       to station b, smp station b to hub p1 p4, sts station b to hub, sts p2
       p5 to hub)
   * - worst hold under the estimate, FF
     - +3.0 ps
     - -1.3 ps, inside partition 2 (``cw_data_q[9]`` to the twiddle macro)
   * - router violations, open wiring
     - 0, 0 at both levels
     - 0, 0 at both levels

In the remaining path of cw hub to p2 p5 the partition's share is the input
buffer and three hold buffers (106 ps): its hold budget of 0 ps from the mean
clock arrival asks for them, while the top delivers over 90 ps more than that
under the estimate. The launching register at the hub is clocked 77 ps after the
capturing one with the derates. Neither the budget nor the hub's tree was
changed. The six small misses lie on top paths that the pass left, because it
stops on the worst endpoint.

The hold under the estimate at the twiddle macro is not a bus segment, so the
check does not judge it. It comes from the port register's new place, 60 um
from the macro, whose wire the estimate counts without its coupling at hold.

A later trial raised the partition's hold budget of the write bus and timing
inputs from 0 to 40 ps in functional mode (the top's side, a register and at
least one repeater, delivers over 90 ps there under the estimate), so that the
partition needs no hold buffers behind them. Built from ``fa2df67`` with that
change, the write bus path into partition 2 kept only its input buffer (37 ps)
and every other segment met under the estimate, but cw hub to p2 p5 still
missed by 6.4 ps, because the top that was laid out around the new partition
ran that path 67 ps longer. The worst hold under the estimate fell to -6.2 ps,
inside partition 2 (``word_data[8]`` to a symbol buffer macro). The partition's own flow gate failed on scan shift
hold at those inputs (-16.1 ps at FF), whose budget in the scan constraints
stayed 0. The trial was not kept; a budget change would need both modes and
the top's hold under the estimate taken into account.
