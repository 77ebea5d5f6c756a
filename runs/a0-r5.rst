a0-r5: quick sign-off
=====================

The layout routed clean, met timing in the flow at both corners and kept
every clock pin under 51 ps. It was the first one taken to the sign-off
command, with ``--only slack,electrical,clocks``:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 53 ports meet logic with no buffer or pad between: fetch_addr[0], ...
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.14947 ns (at least 0), u_reg_port.request$_SDFF_PP0_/QN to
              u_registers.u_request_sync.stage1$_DFF_P_/D; 15 of 21045 endpoints miss

Setup in both modes and hold in the functional mode passed at SS, TT and FF.
The clocks check was stopped unfinished, because the layout had changed by
then.

The fifteen shift-mode hold misses are all ``reg_clk`` to ``clk`` crossings of
the register port. In shift both clocks come from the tester at 100 MHz with
no false path between them, so these paths are timed, and the ``reg_clk``
tree (73 ps) was 210 ps earlier than the core tree. The flow's constraints
cut hold between the two clocks, so repair never saw them. The clock stage now
puts a chain of BUFx2 cells at the ``reg_clk`` root until its flops sit as
late as the ``clk`` flops. The 53 ports without a buffer are inputs and
outputs that meet a single gate, which repair leaves alone. Placement now
runs ``buffer_ports`` on inputs and outputs before its repair.

===========================================  ============  ==============
figure                                       a0-r5         after (a0-r6)
===========================================  ============  ==============
reg_clk insertion at SS (ps)                 73 to 75      280 to 282
clk insertion at SS (ps)                     280 to 308    277 to 305
ports without a buffer                       53            1
hold in shift at SS, worst (ps)              -149.5        +18.1
===========================================  ============  ==============
