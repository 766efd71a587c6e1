Partition with clock gates throughout
====================================

The partition of release 2.0 has 100 clock gates over 9,156 of its 9,618
registers (1.1: 20 gates over 1,596 of 9,573). Synthesis gives 45,604 cells
(1.1: 48,098), since a gated bank loses its hold multiplexer. The first layout
built the gates into the tree in the tree builder's single pass and reached the
final stage with setup +5.3 ps and hold +7.9 ps, the tree 253.7 ps deep with
56.0 ps of skew at SS. Global placement had left gates up to 29.5 um from the
middle of their banks (the newer history read's, toward its enable), and their
trees spread over the distance. The placement stage now moves every gate to the
middle of its registers before legalization, and the SRAM clock buffers are hung
only on leaves of the free tree (one that traces back to a gate is skipped).

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - 1.1
     - 2.0 first layout
     - 2.0 gates at their banks
   * - setup WNS, final stage
     - +3.6 ps (sign-off)
     - +5.3 ps
     - +9.3 ps (sign-off +9.1)
   * - hold WNS at FF, final stage
     - +10.4 ps (sign-off)
     - +7.9 ps
     - +6.7 ps (sign-off +7.1)
   * - tree insertion and skew
     - 222 ps
     - 253.7 ps, 56.0 ps
     - 252.1 ps, 45.3 ps
   * - farthest gate from its bank's middle
     - 
     - 29.5 um
     - 40.9 um (a bank that spans the partition)
   * - placed cells, SLVT share
     - 53,962, 9.2%
     - 53,057, 13.6%
     - 53,943, 12.3%

The sign-off run on the final layout (``signoff run signoff/subband.toml``, run
``subband.r20b``) passed 28 checks and failed only ``record``, whose figures
were 1.1's: power 50.67 mW over the whole workload run against 59.99, 45,604
synthesized cells against 48,098, and 321,188 um of wire against 312,540. The
release run records 2.0's figures. Its lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 310 s
   slack setup/func/SS pass 0.009098 ns (at least 0), sym_data[31] to skid_data[31]$_DFFE_PP_/D
   slack hold/func/FF pass 0.00713 ns (at least 0), cw_data[31] to cw_data_q[31]$_DFF_P_/D
   clocks port_skew/func/SS/clk pass 0.021815 ns (at most 0.0339), word_tag[7]$_DFFE_PP_/CLK at 0.2225, mean 0.2007
   ir drop/VSS pass 0.38814 % (at most 0.75)
   PASS  mutants      2 of 2 items passed, 1403 s
   coverage lines pass 99.83 % (at least 90), 1173 of 1175 covered
   coverage branches pass 99.751 % (at least 90), 400 of 401 covered

The worst setup path is a symbol input port into its skid register, which the
port budget of 450 ps and the input's driver set; the worst hold path at FF is
the coefficient bus's port register, whose input has no logic in front of it.
The mutant draw caught 28 of 30 and 18 of 20; its four survivors are analysed in
the document "txdfe verification". The gate-level runs pass on the synthesized
and the final netlists from three random starts and from all ones, the
four-state reset run and the scan shift of all four chains pass on the final
netlist, and equivalence proves the routed netlist equal to the RTL with every
gate as an enable.
