a0-r6: first full sign-off
===========================

Placement now buffers every switching port, and the clock stage delays the
``reg_clk`` tree with eleven BUFx2 cells to the insertion of the core clock at
SS (280 ps, against 73 ps before). The flow's own figures on the extracted
layout were setup +39.1 ps at SS, hold +23.4 ps at SS and +3.9 ps at FF, no
routing violation and no slew or capacitance miss.

The first full run stopped in the netlist checks, because Yosys refused the
written netlist. The tap buffer of each macro carried the same name as its
output net (``u_lht0_clock_tap``). The buffer is now named
``u_lht0_tap_buffer``, and the layout was built again with nothing else
changed. The second run passed 25 checks, among them equivalence, the RTL
comparison, gate simulation, DRC, LVS, routing, IR drop and clocks, and
failed four:

.. code-block:: text

   FAIL  crossings    fail synchroniser/u_registers.acknowledge: ... stage 1 of 2
                      (u_reg_port.u_acknowledge_sync.stage1) must feed one flip-flop of its
                      own clock and nothing else, and feeds scan_lockup, u_reg_port.u_acknowledge_sync.stage2
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: retire_qid[4]
   FAIL  slack        fail hold/shift/FF: -0.009428 ns, u_reg_port.request$_SDFF_PP0_/QN to
                      u_registers.u_request_sync.stage1$_DFF_P_/D; 2 of 21045 endpoints miss
   ERROR record       runs/signoff.csv has no row for bonito_bpu

The chain stitching kept every chain from ending on a synchronizer's first
stage, but the ``reg_clk`` flops end on the lockup latch, whose input is not
gated by ``scan_en``, and there the acknowledge synchronizer's first stage
stood last. The stitching now applies the same swap before the latch. The
buffer of ``retire_qid[4]`` had been taken out again by setup repair, so the
port buffers are now kept from repair. The ``reg_clk`` delay matched the core
clock at SS, but the BUFx2 chain is relatively faster at FF than the core
tree, which left two crossings 9 ps short there. The chain is now sized at FF,
to 12 ps past the mean of the ``clk`` flops. The record check needs a run with
``--record``, which the next full run makes.

=================================  ============  =============
figure                             a0-r6         after (a0-r7)
=================================  ============  =============
hold in shift at FF, worst (ps)    -9.4          +7.8
reg_clk insertion at SS (ps)       280 to 282    336 to 338
ports without a buffer             1             0
=================================  ============  =============
