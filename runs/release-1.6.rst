Release 1.6
===========

Release 1.6 is commit c667d2b. A clean clone of it was made beside the locked
limits in ``/work/rel-1.6``, with an empty ``build/`` folder and ``HOME``
pointing to an empty folder, and one command rebuilt and judged everything:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/relhome make signoff SIGNOFF_FLAGS=--release THREADS=8

It synthesized the RTL, took A0 through the flow to GDS, made the B0 ECO,
synthesized the speed grade, replaced its cells that have two inputs on one
net and laid it out, patched, synthesized and made C0 on B0's routed database,
laid out the portrait's base P0 with its spare cells from C0's synthesized
netlist, made P1 on P0's routed database in metal alone (three rounds, as in
run rel16-r1), ran ``signoff run --release`` for the six layouts with the lock
compared, ran the project's own checks with their bad inputs, built and
checked the views of the six layouts, proved the six routed netlists equal to
their RTL in two steps and wrote P1's mask list. It ended with exit 0 after
82 minutes 24 seconds at eight threads (16:10:20 to 17:32:44 UTC on
2026-12-22). CI ran beside it once (run ci-r9, below); nothing else ran.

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
``runs/signoff.csv`` (19, 21, 19, 21, 20 and 20 figures). The grade's rows
there are those that run g1066-r4 recorded, and the other five's those of run
rel16-r1.

Layouts
-------

Every routed DEF is byte for byte the one recorded:

================================  ================================  ==========================
file                              MD5                               equal to
================================  ================================  ==========================
A0 ``flow/final.def``             0d8d22bf978ae5ec9472b005282cbf10  run rel16-r1
B0 ``b0/final.def``               18ea102aa1d2d72759ca0fb2c6cdad70  run rel16-r1
grade ``g1066/final.def``         a3d36427de23fcbb8fc29e11ac943a75  run g1066-r4
C0 ``c0/final.def``               7daf6c0bda157859ad4666d157474b01  run rel16-r1
P0 ``portrait/final.def``         93903f0c61b9fbefd1bd9ad02377a17a  run rel16-r1
P1 ``p1/final.def``               d9eda5be4e49bf959b638222fdead79f  not recorded before
A0 synthesized netlist            284831f08908d5caba2fce761a1afd3a  run rel16-r1
================================  ================================  ==========================

P1 was made in three rounds from the empty folder, as in rel16-r1: the first
left five nets over the transition limit, the second one, and the third
none.

Own checks, views and proofs
----------------------------

``make checks``, ``checks-1066``, ``checks-c0``, ``checks-portrait`` and
``checks-p1`` passed, and each of their 31 bad inputs failed its check.
``make check-views`` passed on the six layouts (0 checks failed on each); of
its ten bad inputs, the nine that must fail failed and the one on the
pessimistic side passed.

==========  ===============================================  ================================
layout      worst setup at SS, views against sign-off (ps)   LEF (MD5)
==========  ===============================================  ================================
A0          47.42 against 47.53 (-0.12)                      e8a5fd10…
B0          47.41 against 47.53 (-0.12)                      A0's
grade       22.67 against 21.90 (+0.77)                      A0's
C0          46.09 against 46.20 (-0.11)                      A0's
P0          26.22 against 28.79 (-2.57)                      78c6da31…
P1          26.18 against 25.55 (+0.63)                      P0's
==========  ===============================================  ================================

P0 keeps its cells with two inputs on one net, and its views come 2.57 ps
under its sign-off at SS, within the 3 ps allowed, as in rel16-r1.

``make equiv-final`` proved the six routed netlists equal to their RTL in two
steps (ten verdicts, every one EQUIVALENT) and rejected both bad netlists.
P1's mask list gave M2, M3, M4, M5, V1, V2, V3 and V4 as the layers that
differ from P0, as in rel16-r1.

CI
--

``.ci/run`` on a clean clone of commit c667d2b with an empty environment
passed beside this run, in 6 min 21 s (run ci-r9, 16:10 to 16:17 UTC, while
the release synthesized and laid out A0).

After the release commit
------------------------

The commits after c667d2b add this record and the README's release section;
none changes a layout, view or check.
