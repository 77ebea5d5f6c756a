g1066-r4: the speed grade laid out without cells that have two inputs on one net
==================================================================================

Run rel16-r1 signed the speed grade off, but its view check failed: the views
timed the grade's worst setup at SS at +23.62 ps against the sign-off's +27.90
ps, 4.28 ps apart where the check allows 3.0 ps. On ``flush_qid[0]`` to
``u_lookup.pred_qid[2]`` the two timers agreed within 1.5 ps at every stage but
one, the OA331x2 cell ``_43755_``, whose inputs A2 and A3 share the net
``_12998_``. There the view session's timer took 56.86 ps from A2 and the
sign-off's 52.5 ps: the view session's timer adds a term for inputs that
switch together, and the sign-off's timer leaves it out (design review G1).

This run removes the cause in the grade's layout. The view check and its
tolerance are unchanged, and the RTL, the constraints, the grade's settings and
every other layout are unchanged.

Cause
-----

Synthesis maps many functions onto larger cells with inputs joined: A1 A2 + B1
B2 onto AO32x1 with A2 and A3 on one net, for example. Of the grade's 40,557
synthesized cells, 10,997 have two inputs on one net (A0's netlist: 11,100 of
40,276; the portrait's: 10,859). The synthesis options were read for one that
keeps such cells out, and none was found. On the worst setup paths these cells
carry the term that the two timers take differently. A simulation of one such
cell (run views-t2 in the record of p1-r1) put the real effect at +2.8 to +3.0
ps on the rise at SS and -3.9 to -5.2 ps on the fall, so the cell's
characterized tables describe neither edge when both inputs switch together.

Mend
----

``flow/untie.py`` rewrites the grade's synthesized netlist before the
floorplan (commit d5ae72b). It reads the function of every AO, OA, simple and
buffer cell of the three threshold voltages from the kit's SS Liberty, and for
each cell with inputs on one net:

- takes the cell of the same threshold voltage with one input for each net
  and the same function (checked over its whole truth table), with the nearest
  drive at or above the old one, then the least area, where the layout may use
  one;
- else ties the extra pins of each joined group to the constant that keeps the
  function, each pin to a tie cell of its own of the same threshold voltage;
- else keeps the cell.

Cell names are kept, so every later stage, script and report reads the same
names. The sign-off's equivalence check proves the routed netlist equal to the
synthesized one, and ``make equiv-final`` proves it in the same two steps as
before.

.. list-table:: the grade's 10,997 cells with inputs on one net
   :header-rows: 1

   * - outcome
     - cells
     - largest groups
   * - replaced by a cell with one input a net
     - 9,434
     - 6,471 AO32x1 (A2=A3) to AO22x1, 1,845 OA332x1 (A2=A3, B2=B3) to OA222x2, 826 OA331x1 (A2=A3, B2=B3) to OA221x2, 242 AO32x1 (B1=B2) to AO31x2
   * - extra pins tied to a constant (1,010 tie cells)
     - 980
     - 413 AO332x1 (A1=C1, A2=A3) with A3 at 1, 230 AO332x1 (A1=B1, A2=A3) with A3 at 1, 188 OA332x1 (A2=A3) with A3 at 0
   * - kept: no equal cell and no constant
     - 583
     - 300 AO33x2 (A1=B1), 143 AO32x1 (A1=B1), 46 AO221x1 (A1=B1), 46 OA331x1 (A1=B1)

The kept cells join A1 and B1, the input that both terms share. No single
cell of the library has that function with one input a net, and a pair of
cells would deepen the paths. A tied cell keeps such a group too where no
constant serves it (A1 and C1 of AO332x1, A1 and B1 of OA331x1), so 1,277 cells
of the routed grade still have two inputs on one net, against 11,045 in A0's
routed netlist. One of them lies on the grade's worst setup path:
``_43755_``, the cell of rel16-r1's miss, is now an OA331x1 with A3 and B3
tied low and A1 and B1 still joined, and the path enters it at B2. The
replacements add 224.4 µm² and the tie cells 44.2 µm² to the netlist's 6,812
µm² (3.9%). ``build/g1066/untied.rpt`` lists every cell.

The step applies to the grade alone. B0, C0 and P1 are made by scripts on the
routed A0 and P0 that name their cells and nets, so a new A0 or P0 would have
to carry them over, and the view checks of A0, B0, C0, P0 and P1 passed in
run rel16-r1 with their joined cells (P0 nearest, within 2.57 ps at SS).
Their margins in the release run are given in that run's record.

Layout
------

The grade was made anew in the working build at eight threads (``make
grade``), on the A0 of the same commit, then signed off with ``--record``
(``make signoff-1066 SIGNOFF_FLAGS=--record``) and its views written and
checked (``make check-views-1066``).

.. list-table:: the grade's flow, setup and hold at SS in ps (hold also at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS (SS / FF)
     - cells
     - utilization
   * - placement, ideal clocks
     - +10.7
     - +24.8 / n/a
     - 62,142
     - 55.9%
   * - tree, repaired
     - +13.1
     - +11.2 / +6.2
     - 66,218
     - 58.0%
   * - global route
     - +5.1
     - +9.5 / +2.2
     - 66,218
     - 58.0%
   * - global route, repaired
     - +16.0
     - +22.9 / +6.9
     - 67,000
     - 58.6%
   * - routed, extracted
     - +21.6
     - +20.5 / +4.4
     - 67,000
     - 58.6%

Global routing used 18.2% of the tracks with no overflow, and the router
left 0 violations.

Sign-off
--------

``SIGNOFF PASS bonito_bpu_1066: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. The figures are recorded in ``runs/signoff.csv``.

.. list-table:: sign-off figures against run rel16-r1
   :header-rows: 1

   * - figure
     - rel16-r1
     - g1066-r4
   * - worst setup at SS, func
     - +27.90 ps (``flush_qid[0]`` to ``u_lookup.pred_qid[2]``)
     - +21.90 ps (``flush_qid[1]`` to ``u_lookup.pred_qid[2]``)
   * - hold at SS / FF, func
     - +23.0 / +5.1 ps
     - +21.7 / +4.6 ps
   * - port registers of ``clk``, spread from their mean at SS
     - 45.9 ps (46.9 allowed)
     - 41.6 ps
   * - worst signal pin
     - 57.85 ps
     - 62.56 ps (``_55808_/A`` at SS)
   * - cells, cell area, utilization
     - 67,607, 8,667.1 µm², 57.6%
     - 67,000, 8,863.7 µm², 58.6%
   * - wire length
     - 371,355 µm
     - 375,182 µm
   * - power at TT on the workload
     - 93.93 mW
     - 93.89 mW
   * - IR drop VDD / VSS
     - 1.69% / 1.79%
     - 1.69% / 1.79%

The sign-off's worst setup fell by 6.0 ps. The flush paths of rel16-r1 ran
through joined cells whose term the sign-off left out, so its +27.90 ps was
the optimistic side of the two timers; the views of rel16-r1 put the same
layout at +23.62 ps. In g1066-r4 both timers take the same cells.

The view check
--------------

``make check-views-1066``: 0 checks failed.

.. code-block:: text

   pass  setup/func/SS                views 22.67 ps, sign-off 21.90 ps, difference +0.77 ps (at most 3.0)
   pass  hold/func/SS                 views 21.66 ps, sign-off 21.66 ps, difference +0.01 ps (at most 3.0)
   pass  setup/func/TT                views 120.85 ps, sign-off 120.98 ps, difference -0.13 ps (at most 3.0)
   pass  setup/func/FF                views 167.86 ps, sign-off 167.58 ps, difference +0.28 ps (at most 3.0)
   pass  hold/func/FF                 views 4.58 ps, sign-off 4.56 ps, difference +0.02 ps (at most 3.0)
   pass  match-signal-pins            200 pins and 200 shapes in a0, missing {}, extra {}, 0 on other layers, 0 placed or shaped otherwise

The worst setup of the views at SS now comes 0.77 ps above the sign-off's,
against 4.28 ps under it in rel16-r1. This was the first attempt, and it
mended the miss, so the row of ``signoff/pending`` is removed.

The grade's own checks (``make checks-1066``) passed: eight chains traced
and shifted through (1,226 flops on chains 0 to 6, 1,225 on chain 7), clock
insertion 110.4 to 347.2 ps at SS with placement wires (106.9 to 310.2 ps with
the sign-off's SS extraction), the outline at 1.596:1, 7.6% SLVT cells, hold
buffers 3.34% of the cell area (3,812), and every macro lead at FF at least
46.8 ps (``u_loop3``).
