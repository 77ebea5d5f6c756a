a0-r4: routed clean, clock slew over the limit
==============================================

The route closed with no violation and timing met after extraction (setup
+38.5 ps at SS, hold +7.4 ps at FF). The limit report of the final stage named
eleven clock pins over 60 ps at SS:

.. code-block:: text

   u_pht3_clock_tap/A       60.00   61.37   -1.37 (VIOLATED)
   u_loop2_clock_tap/A      60.00   61.27   -1.27 (VIOLATED)
   clkbuf_leaf_3_clk/A      60.00   61.02   -1.02 (VIOLATED)
   u_lht1_clock_tap/A       60.00   60.01   -0.01 (VIOLATED)

All of them hang on ``clknet_1_0__f_clk``, an upper net of the tree on M6 and
M7 that had taken the tap buffers of ten macros, each on a stub of its own.
The placement estimate had read 52 ps there. The tap search now also reads the
worst slew on the candidate net with the tap in place and refuses any net over
48 ps, which leaves about 10 ps for what extraction adds on such nets. Three
pattern macros moved to the root net, so they lead by about 90 ps at FF.

==================================  =====  ==============
figure                              a0-r4  after (a0-r5)
==================================  =====  ==============
clock pins over 60 ps (extracted)   11     0
worst clock pin slew (ps)           61.4   50.9
macro lead at FF, least (ps)        38.9   38.4
==================================  =====  ==============
