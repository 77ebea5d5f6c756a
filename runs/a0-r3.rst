a0-r3: two routing violations left
==================================

Two violations were left, both between stacked loop macros:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_loop0.g_32x46.u_macro inst:u_loop1.g_32x46.u_macro
     bbox = (159.9080, 30.4800) - (165.7880, 30.5040) on Layer M4

``u_loop1`` abutted ``u_loop0`` before a0-r2, and the move onto the M4 tracks
opened a 24 nm gap between the edge shapes of the two macros, which is under
the M4 spacing. A flipped macro now moves at least one track pitch, so that
the gap becomes 72 nm (``u_lht1`` below ``u_lht0`` likewise).

============================  =====  ==============
figure                        a0-r3  after (a0-r4)
============================  =====  ==============
routing violations            2      0
gap u_loop0 to u_loop1 (nm)   24     72
============================  =====  ==============
