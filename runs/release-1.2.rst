release-1.2: A0, B0, the speed grade and C0 at the release bars
================================================================

Release 1.2 is commit b78ffc8. A clean clone of it was made beside the locked
limits, with ``build/`` linked to an empty cache folder, and one command
rebuilt and judged everything:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It synthesized the frozen RTL, took A0 through the flow to GDS, made the B0
ECO, synthesized and laid out the speed grade, applied the C0 patches to
copies of the RTL and bench, synthesized the patched RTL and made the C0 ECO
on B0's routed database, ran ``signoff run --release`` for the four layouts
with the lock compared, ran the project's own checks on A0, the grade and C0,
built and checked the views of the four layouts, and proved the four routed
netlists equal to their RTL. It ended with exit 0 after 121 minutes at eight
threads (21:16 to 23:17 UTC). For 45 of those minutes the CI command ran
beside it on another clone, also at eight threads.

Two earlier tries of the command did not finish. The first, on commit
cfc68ce, was stopped after 12 minutes to take in the whole-die obstructions
of the LEF. The second, on commit 0bea8de, passed A0, B0 and the grade and
then failed C0's sign-off, because ``signoff-c0`` did not depend on the
patched bench and a clean build had only the patched RTL under
``build/c0-src``. Commit b78ffc8 adds that dependency.

Sign-off
--------

``--release`` allows no open item, and ``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS bonito_bpu-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

No figure moved against ``runs/signoff.csv``: the record check passed for
each of the four, with every compared figure equal to its recorded value. A0,
B0 and the grade are the layouts of release 1.1, and C0 is that of run c0-r1;
the routed DEFs of A0, B0 and C0 are byte for byte those built in the work
tree for c0-r1.

============================================  ============  ============  ============  ============
figure                                        A0            B0            C0            speed grade
============================================  ============  ============  ============  ============
period (ps)                                   1,066.67      1,066.67      1,066.67      937.5
setup slack, func at SS (ps)                  +84.5         +85.1         +85.0         +31.4
hold slack, worst corner (ps)                 +5.2 (FF)     +5.1 (FF)     +5.1 (FF)     +3.0 (FF)
power at TT on the workload (mW)              82.42         82.44         82.45         93.77
cell area (µm²)                               7,895.7       7,963.8       7,967.4       8,562.7
placed cells                                  55,824        56,758        56,800        65,428
synthesized cells                             40,172        40,172        40,309        40,290
wire length (µm)                              359,959       360,496       361,213       373,446
============================================  ============  ============  ============  ============

C0's frozen check found B0's ports, pins, pin order, outline, clock tree and
placement unchanged but for the 17 names under ``except``, and gave 58 cells
added, 16 removed, none resized or moved and 147 nets rerouted, as in c0-r1.
The notes of the runs stand as before: 6 of about 31,000 RTL compare points
(``u_queue.occupancy[5:0]``) rest on random cycles in each of the four, the
DRC deck ran on 46 of the 228 windows, the macros' timing and power are
estimates on typical-only views, and control mutant 104 survives.

Own checks, views and equivalence
---------------------------------

``make checks`` passed on A0, and each bad input failed its check, now with
the three C0 cases: a patch over the ECO's budget, an endpoint left unpatched
and a counter that freezes a cycle late. ``make checks-1066`` and
``make checks-c0`` passed. On C0 the scan shift went through all eight chains
(chain 0 with 1,227 flops), the four-state reset simulation of the patched
RTL left no output unknown, the insertion at SS lay between 103.9 and
290.9 ps at 9,791 pins, SLVT was 6.2% of cells and hold buffers 3.65% of the
cell area.

``make check-views`` passed on the four layouts (67 items for A0, 71 for B0,
C0 and the grade, whose LEFs are also held to A0's), and each of its eight bad
inputs failed it, while the Liberty made 2 ps pessimistic passed:

==========  ================  ================  ================  ================
layout      setup SS (ps)     hold SS (ps)      setup FF (ps)     hold FF (ps)
==========  ================  ================  ================  ================
A0          84.33 / 84.52     15.99 / 15.68     245.98 / 247.50   5.23 / 5.19
B0          83.93 / 85.11     15.34 / 15.85     245.98 / 248.18   5.05 / 5.06
C0          84.30 / 84.98     15.63 / 15.71     246.00 / 248.24   5.05 / 5.06
grade       31.61 / 31.43     24.22 / 24.20     178.58 / 178.59   2.97 / 2.97
==========  ================  ================  ================  ================

Views against sign-off. The functional Liberty at SS, TT and FF and the new
shift-mode Liberty at SS and FF showed at most 0.01 ps of optimism against
the layout on any port of the four.

``make equiv-final`` proved the routed netlists of A0, B0 and the grade equal
to the RTL, and C0 in two steps: the synthesized C0 netlist equal to the
patched RTL, and the routed C0 netlist equal to the synthesized one. The
routed C0 netlist with one AND gate turned into an OR was answered not
equivalent.

Views changed against release 1.1
---------------------------------

============================  ==============================================================
view                          change
============================  ==============================================================
``bonito_bpu.lef``            obstructions now block each layer in use over the whole die,
                              in place of the routed shapes, so the four layouts share one
                              file; outline and pins unchanged
``bonito_bpu_shift_SS.lib``,  new for every layout
``bonito_bpu_shift_FF.lib``
``build/views/c0``            new
============================  ==============================================================

The functional Liberty files of A0, B0 and the grade (``bonito_bpu_SS.lib``,
``_TT.lib``, ``_FF.lib``) did not change: the view script of release 1.1,
run on the databases and parasitics of this release, wrote the same nine
files byte for byte. The netlists and SDC files are written by unchanged
scripts from unchanged layouts, and they were not compared with release
1.1's files, which are no longer on the machine.

CI
--

The CI command (``.ci/run``, which calls ``make test``, now with C0's bench,
coverage and mutants) ran on a clean clone of commit b78ffc8 with an empty
environment and HOME, and passed in 45 minutes while the release run shared
the machine. On another clean clone of the same commit, alone on the
machine, it passed in 30 minutes (29 m 41 s), over the 20 minutes that CI
aims at: the benches, coverage and mutants of A0 and C0 take about 14 of
them. Running two targets at a time at seven threads each was tried on
commit a253fb6 and failed, because the equivalence job on the placed A0
netlist ended without an answer at seven threads (exit 2, no relation
between the registers found), where it proves the same netlist at eight. CI
stays one target after the other at eight threads (commit dbec6b8).
