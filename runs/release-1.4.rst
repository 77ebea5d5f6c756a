Release 1.4
===========

Release 1.4 is commit 036354a. A clean clone of it was made beside the locked
limits in ``/work/rel-1.4``, with ``build/`` linked to an empty cache folder
and ``HOME`` pointing to an empty folder, on a machine without python-sat, and
one command rebuilt and judged everything:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/rel14home make signoff SIGNOFF_FLAGS=--release THREADS=8

It checked its prerequisites first and installed python-sat with pip,
synthesized the frozen RTL, took A0 through the flow to GDS, made the B0 ECO,
synthesized and laid out the speed grade, patched, synthesized and made C0 on
B0's routed database, laid out the portrait derivative from C0's synthesized
netlist with the stage that repairs transition on the routed layout, ran
``signoff run --release`` for the five layouts with the lock compared, ran
the project's own checks on A0, B0, the grade, C0 and the portrait with their
bad inputs, built and checked the views of the five layouts, and proved the
five routed netlists equal to their RTL in two steps. It ended with exit 0
after 128 minutes 5 seconds at eight threads (12:16 to 14:24 UTC on
2026-12-21). CI (run ci-r5, below) ran beside it for its first ten minutes,
and a rebuild of release 1.3's A0, B0, grade and C0 (below) from 13:00 to
13:28, and the readings of run views-t1; nothing else ran.

A first try of the same command with ``PATH`` cut down to the system's
folders stopped within a second at the prerequisite check: the system's
``python3`` (3.13) manages its packages itself and its pip refused to install
python-sat. That try built nothing. The recorded run used the machine's
``PATH``, as release 1.3's and CI do, whose ``python3`` (3.11) takes pip
packages.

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
``runs/signoff.csv`` (19, 21, 19, 21 and 20 figures). The portrait's rows
there are those that run portrait-r3 recorded with ``--record``, so the
release reproduced every figure of the portrait's new layout. The sign-off
command does not take ``--record`` and ``--release`` together; the portrait's
figures were recorded without ``--release`` in portrait-r3 and compared at
the release bars here.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS (ps)
     - hold (ps)
     - cells
     - utilization
     - power at TT (mW)
   * - A0
     - +84.5
     - +5.2
     - 55,824
     - 53.7%
     - 82.4
   * - B0
     - +85.1
     - +5.1
     - 56,758
     - 54.0%
     - 82.4
   * - speed grade 1066
     - +31.4
     - +3.0
     - 65,428
     - 57.1%
     - 93.8
   * - C0
     - +85.0
     - +5.1
     - 56,800
     - 54.0%
     - 82.4
   * - portrait
     - +44.5
     - +5.2
     - 55,504
     - 53.8%
     - 82.3

Layouts against release 1.3
---------------------------

A0, B0, the grade and C0 come out as released. A clean clone of release
1.3's commit dd79eb7 in ``/work/rel-1.3`` built ``make c0 grade THREADS=8``
into an empty cache folder on the same machine (13:00 to 13:28 UTC), and
the routed DEFs of the two builds are byte for byte the same:

==========================  ================================
file                        MD5 (both builds)
==========================  ================================
A0 ``flow/final.def``       ace401625519504e9001d40842c6dd1f
B0 ``b0/final.def``         5c543f94164bf7489435e44b3b7c3eed
grade ``g1066/final.def``   3950b8dc82be1101a46f19526c1907b5
C0 ``c0/final.def``         e6804a3371a266be8415faa392bf3871
A0 synthesized netlist      2929b986e8c34c4a45f5fcf50e45ab2a
==========================  ================================

A0's ``route.def`` equals its ``final.def``, and so does the grade's, as
before. The portrait is the new layout of run portrait-r3: its
``final.def`` (MD5 f050f1a831605d5042f55dfdf20d2b7a) and routed netlist
(MD5 751320eb53a0d80ee8203280913b7f03) are byte for byte those of that run.
Its routed-layout repair stage reported, as there, 1 pin over its transition
limit, 1 cell added, 0 resized and 2 nets routed again.

The portrait's LEF is byte for byte release 1.3's (MD5
1e7bcafa84131ec3cf9dcba4e9231b84). Release 1.3's portrait was built again
in the same clone of dd79eb7 (``make portrait THREADS=8``, 14:33 to 14:35
UTC), and its routed netlist came out as portrait-r2 recorded (MD5
c7bd0c8e7f6799bbe323885a893b1bc8). The same two lines, reading a routed
database and writing its abstract with every layer in use blocked, as the
view flow does, gave one LEF for both portrait layouts, and the LEF that
this run's view flow wrote equals it. The other views of the portrait
change with the layout. The views of A0, B0, the grade and C0 are written by
view scripts unchanged since dd79eb7 from the unchanged layouts; the view
files were not compared with release 1.3's, which are not on this machine.

Own checks, views and equivalence
---------------------------------

``make checks``, ``checks-1066``, ``checks-c0`` and ``checks-portrait``
passed (0 checks failed in each part), and every bad input failed its check,
among them the three prerequisite cases and the two new ones of this
release: the macro lead check failed on ``u_lht0`` clocked late (7.6 ps at
FF, at least 35 ps), and the portrait's utilization check failed on a short
core (19,358.5 um2 against the largest on the grid, 19,594.6 um2) and on
added cells (60.9%, window 50 to 56%). The portrait holds 53.8% of the
largest core on the grid.

The macro lead check ran on the five routed layouts. Each macro's clock pin
led its source flops at FF by at least:

==================  =========  ==============
layout              least      macro
==================  =========  ==============
A0                  45.4 ps    ``u_queue_loop``
B0                  45.4 ps    ``u_queue_loop``
speed grade 1066    43.7 ps    ``u_loop1``
C0                  45.4 ps    ``u_queue_loop``
portrait            45.0 ps    ``u_lht0``
==================  =========  ==============

No released layout misses the 35 ps.

``make check-views`` passed on the five layouts (0 checks failed in each).
The worst setup slack of the views came within 0.19, 1.18, 0.18, 0.68 and
2.92 ps of the sign-off at SS for A0, B0, the grade, C0 and the portrait, as
in release 1.3 for the first four and in portrait-r3 for the portrait. Ten
bad inputs failed the view check and the 2 ps pessimistic Liberty passed.
``make equiv-final`` proved the synthesized netlists of A0, the grade and C0
against their RTL and the five routed netlists against those (14:19 to
14:22 UTC, four threads), and rejected both bad netlists with exit 1.

The portrait's view check
-------------------------

The portrait's views came within 2.92 ps of the sign-off at SS (41.60
against 44.52 ps) and 2.71 ps at FF, of the 3 ps allowed, where the other
layouts come within 2.2 ps. The cause was traced on this run's portrait
(run views-t1, 13:50 to 14:33 UTC), with the sign-off's own parasitics, by
timing the worst endpoint, ``u_lookup.pred_qid[2]``, once in a session of
the router's timer at one corner with the project's constraints, and once in
the open timer that the sign-off command runs, on the same database,
libraries and parasitics:

=====================================================  =========  ==========
reading at SS, ps                                      sign-off   view
                                                       timer      session
=====================================================  =========  ==========
``flush_qid[0]`` rising to ``pred_qid[2]``             +44.52     +43.37
``flush_qid[1]`` falling, through ``_43828_``          +46.93     +41.86
rise of ``_43998_`` (AO332x1, SLVT) from B2 to Y       29.80      33.96
port reference register, late clock arrival            300.45     301.35
=====================================================  =========  ==========

The two timers give every other cell and wire of the path within 0.3 ps, at
the same input slews and loads. On the one AO332x1 cell ``_43998_`` the view
session's timer takes the rising arc from B2 4.16 ps slower at SS (2.54 ps
at FF: 20.89 against 18.35 ps). That cell's arcs from B2 are state-dependent
(one table for each state of the other inputs), and here B2 and B3 are on
one net; which of the tables each timer takes was not read. The slower arc
makes the falling path from ``flush_qid[1]`` the worst in the view session,
2.7 ps under the sign-off's worst path, which the sign-off's timer times at
46.93 ps. The remaining 0.9 ps comes from the port reference register: the
router's timer puts a different register nearest the mean clock arrival
(``u_queue.g_entry[7].stored_count[33]``, against the sign-off's
``u_queue.g_entry[23].stored_tag[6]``), and the views' constraints, written
for all three corners at once, take
``u_queue.g_entry[35].stored_history[17]``, which is within 0.1 ps of the
mean at each corner. The difference is pessimistic: the views' budgets for
``flush_qid`` are up to 4 ps tighter than the sign-off's, never looser.
The two sessions of views-t1 are readings made by hand and are not part of
the project's targets.

CI
--

Run ci-r5 is the CI command (``env -i PATH=$PATH HOME= bash .ci/run``) on a
clean clone of commit 036354a in ``/work/ci-1.4``, started at 12:17 UTC
beside the release run at eight threads. It passed in 584 s (9 min 44 s).
The lock check compared the lock, and the placed netlist was proved and both
self-tests rejected their bad netlists. C0's mutants ended at 581 s of the
sign-off command's own count and set the length of CI.

After the release commit
------------------------

Later commits add this record, the README's release section, the traced
cause of the portrait's view difference in the documents, and trial pz-e14
(power and area recovery on the routed portrait, which changed no cell) in
the portrait's trial record. None changes a layout, a view or a check.
