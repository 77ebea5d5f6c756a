a0-r2: first detailed route
===========================

Detailed routing finished in 25 s with 1,296 violations, and the count rose in
the last pass, so the layout did not converge. The router's report sorts them
into two groups.

.. code-block:: text

   616  Cut Spacing      V6  VDD/VSS only, over every macro
   328  Metal Spacing    M4  signal, at x = 64 and 125 um
   156  Short            M4  signal against VDD/VSS, same places
   102  Lef58EolKeepOut  M4  same places
    94  other            M5, V5, M6 and two on M4 between macros

The cut spacing markers pair a via of the core grid with one of the macro grid
8 nm apart on the same M6 and M7 straps. Both grids connected M6 to M7 over the
macros. The macro grid now connects only M4 to M5 and M5 to M6, and the core
grid's own vias join M6 to M7 there.

The M4 markers lie at the pins of ``u_pht1`` and ``u_pht3``, the two 128x64
macros that face west. In that macro the supply stripes on M4 stop 48 nm from
the pin edge. With the macro on the 0.432 um placement grid an M5 track runs
over the middle of each west-facing pin, and the via dropped there reaches the
stripe ends. On the east-facing copies the nearest track lies 4 nm outside the
pins. A west-facing macro is now moved so that the same holds for it (16 nm
east, or 32 nm west for one anchored on the east edge).

===================================  ======  ==============
routing violations                   a0-r2   after (a0-r3)
===================================  ======  ==============
V6 cut spacing, supply               616     0
M4 at west-facing 128x64 pins        586     0
other                                94      2
===================================  ======  ==============
