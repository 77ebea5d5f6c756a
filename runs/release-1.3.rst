Release 1.3
===========

Release 1.3 is commit dd79eb7. A clean clone of it was made beside the locked
limits, with ``build/`` linked to an empty cache folder and ``HOME`` pointing
to an empty folder, and one command rebuilt and judged everything:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It checked its prerequisites first (in about a second), synthesized the
frozen RTL, took A0 through the flow to GDS, made the B0 ECO, synthesized and
laid out the speed grade, patched, synthesized and made C0 on B0's routed
database, laid out the portrait derivative from C0's synthesized netlist, ran
``signoff run --release`` for the five layouts with the lock compared, ran
the project's own checks on A0, the grade, C0 and the portrait with their bad
inputs, built and checked the views of the five layouts, and proved the five
routed netlists equal to their RTL in two steps. It ended with exit 0 after
162 minutes 44 seconds at eight threads (05:43 to 08:26 UTC on 2026-12-21).
For the first three minutes ``make equiv-portrait`` ran beside it at four
threads, and nothing else ran for the rest.

Sign-off
--------

``--release`` allows no open item, and ``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS bonito_bpu-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record item of each run passed: no figure moved against
``runs/signoff.csv`` (19, 21, 19, 21 and 20 figures). A0, B0, the grade and C0
come out as released. Their routed DEFs, and the portrait's, are byte for byte
those of the working build from which portrait-r2 was signed off.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS (ps)
     - hold (ps)
     - cells
     - power at TT (mW)
   * - A0
     - +84.5
     - +5.2
     - 55,824
     - 82.4
   * - B0
     - +85.1
     - +5.1
     - 56,758
     - 82.4
   * - speed grade 1066
     - +31.4
     - +3.0
     - 65,428
     - 93.8
   * - C0
     - +85.0
     - +5.1
     - 56,800
     - 82.4
   * - portrait
     - +65.4
     - +4.4
     - 60,382
     - 82.8

Own checks, views and equivalence
---------------------------------

``make checks``, ``checks-1066``, ``checks-c0`` and ``checks-portrait`` passed,
each bad input failing its check, among them the three prerequisite cases,
the portrait's clearance, short core and landscape die. ``make check-views``
passed on the five layouts (0 checks failed in each). The worst setup slack
of the views came within 0.19, 1.18, 0.18, 0.68 and 0.23 ps of the sign-off
at SS for A0, B0, the grade, C0 and the portrait. Ten bad inputs failed the
view check, among them A0's LEF with its M5 obstruction cut back, which now
fails against A0's own routed layout as well as against A0's LEF, and the
2 ps pessimistic Liberty passed. ``make equiv-final`` proved the synthesized
netlists of A0, the grade and C0 against their RTL and the five routed
netlists against those, each with exit 0 in 15 to 21 s at four threads, and
rejected both bad netlists with exit 1.

After the release commit
------------------------

Later commits add run records and documents, the congestion map of the
portrait (``scripts/congestion_map.py`` and its make target, which no other
target uses), and this record. None changes a layout, a view or a check.


Equivalence repeatability
-------------------------

Up to release 1.2 the equivalence job compared each placed and routed netlist
with the RTL directly. Its answer depended on the thread count and could
change between runs on the same inputs. The placed A0 netlist was proved at
eight threads and left without an answer at seven (release 1.2, CI), and the
routed C0 netlist was left without an answer at three and at four threads
after 10 to 11 minutes, where the routed A0 netlist was proved in under a
minute. Such a job ends with exit 2 because no relation between the registers
was found. Without guidance the tool has to pair the 10,000 registers of the
two designs by itself, and its search does not always get there.

From commit 799e7e6 every placed and routed netlist is proved in two steps,
as C0 already was. The synthesized netlist is proved against the RTL, guided
by the stages that synthesis writes, and the placed or routed netlist against
the synthesized one, whose registers keep their names. Both are claims of the
same kind as the direct job, so together they give its claim. The equivalence
tool runs at four threads in CI and in the release alike (``EQUIV_THREADS`` in
``tools/tools.mk``), whatever ``THREADS`` says. ``make equiv-placed`` takes
both steps for CI, ``make equiv-final`` for the four routed netlists, and
``make equiv-portrait`` proves the portrait layout against C0's synthesized
netlist, from which that layout is built.

``make equiv-final`` was run three times (runs equiv-r1 to equiv-r3) at
commit 799e7e6 on the netlists of the release 1.2 run, between 04:07 and
04:23 UTC on 2026-12-21. During equiv-r1 the machine's load was about 6, and
during equiv-r2 and equiv-r3 it was 20 to 24, from layout and sign-off runs
beside them. Every job gave the same answer in all three runs. The times are
the equivalence tool's own, in seconds, at four threads:

==========================  ============================  ========  ==========  ==========  ==========
candidate                   golden                        answer    equiv-r1    equiv-r2    equiv-r3
==========================  ============================  ========  ==========  ==========  ==========
A0 synthesized              RTL                           proved    14.6        13.7        15.6
grade synthesized           RTL                           proved    13.7        13.4        14.6
C0 synthesized              patched RTL                   proved    12.9        13.8        16.5
A0 routed                   A0 synthesized                proved    21.3        21.2        27.7
B0 routed                   A0 synthesized                proved    21.8        21.5        24.6
grade routed                grade synthesized             proved    17.1        16.8        19.9
C0 routed                   C0 synthesized                proved    18.5        19.3        19.8
A0 synthesized, AND to OR   RTL                           rejected  63.2        71.4        83.2
C0 routed, AND to OR        C0 synthesized                rejected  88.8        114.3       122.5
==========================  ============================  ========  ==========  ==========  ==========

A proof ends with exit 0 and a rejection with exit 1, as the self-tests
require. The whole target took 288, 323 and 367 s, the writing of the RTL
references included. The two A0 steps were also run once at each thread
count from one to six, and both were proved at every count (15 to 30 s for
the synthesized netlist and 23 to 33 s for the routed one, references
included).

The portrait layout's routed netlist, as it stood at 04:11 UTC
(``build/portrait/final.v``, MD5 867fa19029ac1f2aec3a20a0d92f4cbe), was
proved three times by ``make equiv-portrait`` (runs equiv-p1 to equiv-p3):
C0's synthesized netlist against the patched RTL in 15.0, 16.1 and 18.0 s,
and the portrait netlist against it in 23.4, 21.6 and 22.4 s. Since commit 942cb8e ``make equiv-final`` proves the portrait layout as
well, because ``make signoff`` now builds it. A fourth run of the target
(equiv-r4, 316 s) on the same netlists and that portrait netlist proved every
one of them, the portrait's in 16.0 s, and rejected both bad netlists. That
layout was still being closed, so its final netlist must be proved again.

The final portrait netlist of run portrait-r2 (MD5
c7bd0c8e7f6799bbe323885a893b1bc8) was proved three times by
``make equiv-portrait`` at commit dd79eb7 (runs equiv-p4 to equiv-p6, 05:44 to
05:46 UTC, with the release run beside it at eight threads). Each run proved
C0's synthesized netlist against the patched RTL and the portrait netlist
against it, with exit 0, in 42, 45 and 44 s for the target.

The direct job is no longer run, so its answers under the fixed thread count
were not measured beyond one run of the routed A0 netlist at four threads,
which was proved in 50 s.

CI
--

CI aims at 20 minutes, and release 1.2's CI took 30 minutes alone on the
machine, one target after the other at eight threads. Each step of it was
timed first (run ci-r1): a clean clone of commit 0ebf274 with ``build/``
linked to an empty cache folder, each target as a make call of its own with
``THREADS=8`` in an empty environment, from 04:25 to 04:58 UTC. The machine's
one-minute load ran from 5 to 24 during it, from layout and sign-off runs
beside it.

=================================================  ==========  ==============
step (make target)                                 ci-r1 (s)   ci-r3 (s)
=================================================  ==========  ==============
A0 bench, coverage and mutants (test-function)     412         725
C0 bench, coverage and mutants (test-c0)           520         814
A0 synthesis (synth)                               79
A0 flow through placement (place)                  50
placed netlist, two steps (equiv-placed)           51
self-test, synthesized netlist (equiv-selftest)    79
self-test, placed netlist                          20
floorplan and scan check with its bad input        3
A0 early sign-off (test-early)                     292         436
grade synthesis and placement                      152
grade early sign-off                               283         403
whole CI                                           1,941       819
=================================================  ==========  ==============

The bench runs and the two early sign-off runs make up 78% of the time, and
none of them depends on another. CI now runs the targets side by side under
``make -j8 test THREADS=4 TEST_JOBS=5`` (commit 3916e6e): five cores for each
bench run, four threads for each synthesis and layout step, and four for the
equivalence tool, as in the release. The grade is synthesized beside A0 and
placed as soon as A0's floorplan has placed the pins that it copies, rather
than after A0's placement. The placed netlist's proof and the early sign-off
wait for A0's placement, as before. The grade stays in CI.

Run ci-r3 is the CI command (``env -i PATH=$PATH HOME= bash .ci/run``) on a
clean clone of commit 3916e6e in ``/tmp/ci-clone``, with ``build/`` linked
to an empty cache folder. It passed in 819 s (13 min 39 s), from 05:16 to
05:30 UTC. The one-minute load was 23 on average (7 to 35), and processes
outside CI used 4.7 cores on average and about 7 in the first five minutes,
sampled every 30 s. The lock check had nothing to compare in that folder and
was not applicable. A trial of the same command and settings (run ci-r2, on
commit 0640a2d with the test file and CI script of 3916e6e, in a folder where
the lock check passed) took 916 s at a load of 19 to 35. The times of the
steps in the table for ci-r3 are those that the sign-off command reports;
the steps of the flows were not timed one by one there. In both runs the
placed netlist was proved and both self-tests rejected their bad netlists.

C0's bench, coverage and mutants set the length of CI, and on a busier
machine they slow down first: 814 s in ci-r3 against 520 s alone.

Run ci-r4 is the CI command (``env -i PATH=$PATH HOME= bash .ci/run``) on a
clean clone of commit f14ad72 in ``/tmp/ci-alone``, with ``build/`` linked to
an empty cache folder, after the release run had ended and with nothing else
running (one-minute load 1.5 at its start). It passed in 583 s (9 min 43 s),
from 08:27 to 08:40 UTC. C0's mutants ended at 579 s of the sign-off
command's own count, so they set its length here too.
