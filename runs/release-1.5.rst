Release 1.5
===========

Release 1.5 is commit 3b87d9d. A clean clone of it was made beside the locked
limits in ``/work/rel-1.5``, with an empty ``build/`` folder and ``HOME``
pointing to an empty folder, and one command rebuilt and judged everything:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/rel15home make signoff SIGNOFF_FLAGS=--release THREADS=8

It synthesized the frozen RTL, took A0 through the flow to GDS, made the B0
ECO, synthesized and laid out the speed grade, patched, synthesized and made
C0 on B0's routed database, laid out the portrait's base P0 with its spare
cells from C0's synthesized netlist, made P1 on P0's routed database in metal
alone (two rounds, as in run p1-r1), ran ``signoff run --release`` for the
six layouts with the lock compared, ran the project's own checks with their
bad inputs (the spare check, the lead check and P1's checks among them),
built and checked the views of the six layouts, proved the six routed
netlists equal to their RTL in two steps and wrote P1's mask list.
It ended with exit 0 after 155 minutes 44 seconds at eight threads (18:58
to 21:34 UTC on 2026-12-21). CI ran beside it twice (runs ci-r6 and ci-r7,
below); nothing else ran. A first start of the same command from commit
e7061c7 was stopped after seven minutes, before any sign-off, to take in the
hand-off of P0's LEF for P1 (commit 3b9ecb9); its folder was removed.

Sign-off
--------

``--release`` allows no open item, and ``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS bonito_bpu-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_portrait_p1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record item of each run passed: no figure moved against
``runs/signoff.csv`` (19, 21, 19, 21, 20 and 20 figures). P0's and P1's rows
there are those that runs p0-r1 and p1-r1 recorded with ``--record``, so the
release reproduced every figure of both. P1's frozen table, with M6, M7, V5
and V6, passed at the release bars.

Layouts
-------

Every routed DEF is byte for byte the one already released or recorded:

================================  ================================  ==========================
file                              MD5                               equal to
================================  ================================  ==========================
A0 ``flow/final.def``             ace401625519504e9001d40842c6dd1f  release 1.4
B0 ``b0/final.def``               5c543f94164bf7489435e44b3b7c3eed  release 1.4
grade ``g1066/final.def``         3950b8dc82be1101a46f19526c1907b5  release 1.4
C0 ``c0/final.def``               e6804a3371a266be8415faa392bf3871  release 1.4
A0 synthesized netlist            2929b986e8c34c4a45f5fcf50e45ab2a  release 1.4
P0 ``portrait/final.def``         caf287768827621659a64a8fafe59262  run p0-r1
P1 ``p1/final.def``               0e316a4d049f78f5d8e6d89c47d7bfa4  run p1-r1
================================  ================================  ==========================

P1 was made in two rounds from the empty folder, as in p1-r1: the first left
eight of P0's nets over the transition limit, and the second split them.

Own checks, views and proofs
----------------------------

``make checks``, ``checks-1066``, ``checks-c0``, ``checks-portrait`` and
``checks-p1`` passed, each with its bad inputs failing: the spare check's
eight, the lead check's two (a late clock and a missing macro), P1's ECO on a
change that reads a net with M6 wiring, and P1's bench on the RTL with the
threshold left at 15 among them. ``make check-views`` passed on the six
layouts (0 checks failed on each), with its ten bad inputs:

==========  ===============================================  ================================
layout      worst setup at SS, views against sign-off (ps)   LEF
==========  ===============================================  ================================
A0          84.33 against 84.52 (-0.19)                      3615c43e…, as A0's since 1.2
B0          83.93 against 85.11 (-1.18)                      A0's
C0          84.30 against 84.98 (-0.68)                      A0's
grade       31.61 against 31.43 (+0.18)                      A0's
P0          44.31 against 44.98 (-0.67)                      1e7bcafa…, release 1.4's portrait
P1          44.25 against 43.82 (+0.43)                      P0's, byte for byte
==========  ===============================================  ================================

``make equiv-final`` proved the six routed netlists equal to their RTL in two
steps (every verdict EQUIVALENT) and rejected both bad netlists. P1's mask
list gave M2, M3, M4, M5, V1, V2, V3 and V4 as the layers that differ from
P0, as in p1-r1.

CI
--

``.ci/run`` on a clean clone with an empty environment passed twice beside
this run: on commit e7061c7 in 10 min 8 s (run ci-r6, which runs P1's bench,
coverage and mutants beside C0's) and on commit 2eb2bc3 in 16 min 26 s
(run ci-r7, during the sign-off runs of the release).

After the release commit
------------------------

The commits after 3b87d9d add the integration notes for P0 and P1, the
README's make targets and this record; none changes a layout, view or check.
