release-1.1: A0, B0 and the speed grade at the release bars
=============================================================

Release 1.1 is commit 26ad494. A clean clone of it was made beside the locked
limits, with ``build/`` linked to an empty cache folder, and one command
rebuilt and judged everything:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It synthesized the RTL frozen at commit ff83c3c, took A0 through the flow to
GDS, made the B0 ECO, synthesized and laid out the speed grade, ran
``signoff run --release`` for A0, B0 and the grade with the lock compared,
ran the project's own checks on A0 and on the grade, built and checked the
views of the three layouts, and proved the three routed netlists equal to the
RTL. It ended with exit 0 after 58 minutes at eight threads (12:11 to 13:10
UTC). For its first 16 minutes the CI command ran beside it on another clone,
also at eight threads.

Sign-off
--------

``--release`` allows no open item, and ``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS bonito_bpu-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults

No figure moved against ``runs/signoff.csv``. The record check compared 19
figures of A0, 21 of B0 and 17 of the grade, and each came out equal to its
recorded value. The routed DEFs of A0, B0 and the grade are byte for byte
those of release 1.0 and of run g1066-r3.

============================================  ==============  ==============  ==============
figure                                        A0              B0              speed grade
============================================  ==============  ==============  ==============
period (ps)                                   1,066.67        1,066.67        937.5
setup slack, func at SS (ps)                  +84.5           +85.1           +31.4
hold slack, worst corner (ps)                 +5.2 (FF)       +5.1 (FF)       +3.0 (FF)
power at TT on the workload (mW)              82.42           82.44           93.77
cell area (µm²)                               7,895.7         7,963.8         8,562.7
synthesized cells                             40,172          40,172          40,290
wire length (µm)                              359,960         360,496         373,446
============================================  ==============  ==============  ==============

The grade's frozen check found A0's ports, pins, pin order and outline
unchanged in the grade's layout. The notes of the runs stand as before: 6 of
31,062 RTL compare points (``u_queue.occupancy[5:0]``) rest on random cycles
in each of the three, the DRC deck ran on 46 of the 228 windows, the macros'
timing and power are estimates on typical-only views, and control mutant 104
survives.

Own checks, views and equivalence
---------------------------------

``make checks`` passed on A0 and each bad input failed its check, as in
release 1.0, with the new count of repair cells by origin failing on its bad
input (a buffer of no known origin). ``make checks-1066`` passed on the grade:
scan shift through the eight chains, insertion 112.8 to 336.9 ps at SS with
placement wires, SLVT 6.4%, hold buffers 3.04%, and the utilization of 57.1%
reported.

``make check-views`` passed on the three layouts (56 items for A0, 59 for B0
and the grade, whose LEFs are also held to A0's), and each of its six bad
inputs failed it, while the Liberty made 2 ps pessimistic passed:

==========  ================  ================  ================  ================
layout      setup SS (ps)     hold SS (ps)      setup FF (ps)     hold FF (ps)
==========  ================  ================  ================  ================
A0          84.33 / 84.52     15.99 / 15.68     245.98 / 247.50   5.23 / 5.19
B0          83.93 / 85.11     15.34 / 15.85     245.98 / 248.18   5.05 / 5.06
grade       31.61 / 31.43     24.22 / 24.20     178.58 / 178.59   2.97 / 2.97
==========  ================  ================  ================  ================

Views against sign-off. The Liberty at SS, TT and FF showed no optimism over
1 ps against the layout on any port of the three.

``make equiv-final`` proved the routed netlists of A0, B0 and the grade equal
to the RTL, with ``scan_en`` held at 0.

Views changed against release 1.0
---------------------------------

The A0 and B0 views of this release were compared with those of release 1.0
file by file. The Liberty files of both revisions (``bonito_bpu_SS.lib``,
``_TT.lib``, ``_FF.lib``) changed: the view flow now raises their input setup
tables to the layout's own setup, by up to 3.28 ps at SS, 1.95 ps at TT and
1.24 ps at FF (``fetch_mask[2]``), and by under 1.1 ps elsewhere. The LEF,
netlist and SDC files are byte for byte the same. The SPEF and GDS files
differ only in the date that their writers stamp into them.

CI
--

The CI command (``.ci/run``, which calls ``make test``, now with the grade's
placement and early sign-off) ran on a clean clone of commit 26ad494 with an
empty environment and a new HOME, and passed in 16 minutes while the release
run shared the machine. It passed again in 13 minutes, alone on the machine,
on a clean clone of commit fbf68d9, whose build inputs equal the release's.
