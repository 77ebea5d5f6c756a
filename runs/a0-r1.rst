a0-r1: first clock tree and route
=================================

Before this run the macro clock hookup was tried inside the clock tree stage.
A single BUFx6f beside each macro drove the two clock pins, which carry 25 fF
each, with 92 ps of delay and a slew of 112 ps at SS, far over the 60 ps clock
limit. Feeding a BUFx16f straight from a tree net 60 to 100 um away put that
wire on nets that also drive clock gates, and the worst clock pin slew rose to
66.3 ps at ``u_lookup.u_f5_gate.u_icg/CLK``. Each macro now has two buffers of
its own: a BUFx12f tap beside the nearest pin of an ungated tree net, and a
BUFx16f beside the clock pins. The tree itself gave 278 to 302 ps of insertion
over the 9,745 ``clk`` flops with 24 ps of skew, and every macro led its
source flops by at least 41 ps at FF.

Global routing closed with no overflow (19.7% of the tracks), and repair on
the global routes left setup at +15.1 ps and hold at +10.1 ps at FF. Detailed
routing stopped before its first pass:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_loop1.g_32x46.u_macro/rdata_out[0] (fakeregfile_32x46).
   514 pins have none (fakeregfile_128x64/raddr_in[0] S: 1, ... fakeregfile_32x46/wmask_in[9] FS: 2).

Every pin without access belongs to a macro flipped in y (``u_lht1`` in R180,
``u_loop1`` and ``u_loop3`` in MX). The floorplan snaps macros to a 48 nm grid,
which puts the M4 pin centres of an unflipped macro on the M4 tracks (offset
12 nm, pitch 48 nm). Flipped, the pins of both macro sizes land 24 nm off the
tracks. The floorplan now moves each flipped macro onto the nearest track,
away from its anchor edge.

=================================  ============  ============
figure                             before        after (a0-r2)
=================================  ============  ============
macro pins without access point    514           0
detailed route                     not started   completed
=================================  ============  ============
