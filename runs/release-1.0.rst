release-1.0: both revisions at the release bars, with their views
=================================================================

Release 1.0 is commit ee0615d. A clean clone of it was made beside the locked
limits, with ``build/`` linked to an empty cache folder, and one command
rebuilt and judged everything:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It synthesized the RTL frozen at commit ff83c3c, took it through the flow to
GDS, made the B0 ECO, ran ``signoff run --release`` for A0 and then for B0
with the lock compared, ran the project's own checks, built the views of both
revisions and checked them, and proved both routed netlists equal to the RTL.
It ended with exit 0 after 31 minutes at eight threads (08:29 to 09:00 UTC),
with no other run on the machine. The layouts are cell for cell those of runs
a0-r9 and b0-r3.

Sign-off
--------

``--release`` allows no open item, and ``signoff/pending`` is empty. The lock
check compared the limits with the locked copy, including the frozen outline
of 20,920 µm², which the goals check held.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bonito_bpu-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
   SIGNOFF PASS bonito_bpu-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

No figure moved against ``runs/signoff.csv``: every one of the 36 recorded
figures of both revisions came out equal to its recorded value, beyond the
digits that the file keeps. The main ones:

============================================  ==============  ==============
figure                                        A0              B0
============================================  ==============  ==============
setup slack, func at SS (ps)                  +84.5           +85.1
hold slack, func at SS (ps)                   +15.7           +15.9
hold slack, func at FF (ps)                   +5.2            +5.1
worst signal transition at SS (ps)            76.2            67.7
static IR drop, VDD / VSS (%)                 1.49 / 1.58     1.49 / 1.58
power at TT on the workload (mW)              82.42           82.44
cell area (µm²)                               7,895.7         7,963.8
B0 change (% of instances)                                    1.67
============================================  ==============  ==============

The notes that the run printed stand as before: 6 of 31,062 RTL compare
points (``u_queue.occupancy[5:0]``) rest on 20,000 random cycles, the DRC deck
ran on 46 of the 228 windows, the macros' timing and power are estimates on
typical-only views, and control mutant 104 survives.

Own checks, views and equivalence
---------------------------------

``make checks`` passed on the routed A0 and each bad input failed its check:
the scan shift through all eight chains (1,226 flops in chains 0 to 6, 1,225
and the lockup latch in chain 7), the four-state reset run, the clock
insertion (108.6 to 315.6 ps at SS) and the targets (53.7% utilization, 6.3%
SLVT, 2.82% hold buffers, B0 headroom 825 items or 1.48%).

``make check-views`` passed on both revisions, and each of its four bad inputs
failed it. The view sessions against the sign-off:

============  ================  ================  ================  ================
revision      setup SS (ps)     hold SS (ps)      setup FF (ps)     hold FF (ps)
============  ================  ================  ================  ================
A0            84.33 / 84.52     15.99 / 15.68     245.98 / 247.50   5.23 / 5.19
B0            83.93 / 85.11     15.34 / 15.85     245.98 / 248.18   5.05 / 5.06
============  ================  ================  ================  ================

.. code-block:: text

   pass  setup/SS fetch_*             52 ports, worst difference -3.18 ps at fetch_mask[2] (Liberty 107.55 ps, layout 110.73 ps) (at most 4.0)
   pass  check-views-case: the check failed on tests/cases/views_pin_moved.awk
   pass  check-views-case: the check failed on tests/cases/views_heavy_net.awk
   pass  check-views-case: the check failed on the B0 parasitics
   pass  check-views-case: the check failed on tests/cases/views_late_setup.awk

``make equiv-final`` proved the routed A0 and B0 netlists equal to the RTL,
the six occupancy bits included, with ``scan_en`` held at 0.

After the run, ``make check-clock`` was repeated on the same layout with the
sign-off's SS parasitics in place of the placement estimate, for the
integration notes: 103.8 to 289.5 ps at SS over all 9,790 clock pins.

Occupancy compare points
------------------------

The sign-off's RTL comparison leaves the six low bits of the queue occupancy
to random cycles. The RTL sums the 38 allocation bits one at a time, and
synthesis builds a tree of adders, so the proof has no common inner points.
Before this run, a scratch synthesis with the option that leaves out the
rewrites hardest to prove was placed and compared by ``signoff run --only
rtl`` on its placed DEF, in a folder of its own. It gave 51,035 placed cells
and the same six open points:

.. code-block:: text

   note: not a full proof: 6 of 31062 compare points rest on 20000 random cycles (u_queue.occupancy[0], u_queue.occupancy[1], u_queue.occupancy[2] and 3 more)

So the cause lies in the form of the count in the design, and the design and
the synthesis settings are left as they are. The project's equivalence job,
which the synthesis stages guide, proves those registers, and ``make signoff``
now runs it on both routed netlists.

CI and what was not checked
---------------------------

The CI command (``.ci/run``, which calls ``make test``) ran afterwards on a
clean clone of commit 4f89b10, whose build inputs equal the release's, with an
empty environment and a new HOME, and passed in 9 minutes. The TT views and
the shift mode of the Liberty are not part of the view check.
