rel16-r1: the six layouts made again for the loop training repair and the scan enable
=====================================================================================

Two faults made every layout of release 1.5 stale. The loop training rule
learned a loop with a taken body backwards and never released an entry
whose trip count did not repeat, and the shift mode held ``scan_en`` at 1 by
case analysis, so no sign-off mode timed the scan enable. The RTL, the
interface specification's training rule, the bench and the constraints were
mended (commits c665092 and 3fba0ce), and A0, B0, the speed grade, C0, P0
and P1 were made once more from them. This record gives what each layout met
on the way, and the clean-checkout run that signed the six off.

The loop training rule
----------------------

An exit training now has three cases (interface specification, Training).
With *R* at 0 the exit direction came twice without an iteration between,
and the entry is turned round under a new generation. When *R* + 1 repeats
the trip count, the confidence counts up and the age is written as 15. Any
other exit writes the new trip count, confidence 0 and the read age - 1.

A first version wrote the read age + 1 on a repeated trip count. The bench's
shared-row step showed why that fails: a block of the random branch looked
up just after the loop's exit, before the exit's age was visible, wrote its
stale read age - 1 over it, so each instance of the loop lost what its exit
gained. Over 100 seeds of the step that rule lost the loop's entry on four
(for 2 to 1,064 cycles); with age 15 on a repeated trip count it lost it on
none. The loop is then learned later (median cycle 3,514 over the seeds,
95th percentile 6,684, at most 12,258), because the random branch's own
chance repeats also refresh its age, so the step allows 10,000 cycles.

.. list-table:: bench steps of the loop run, A0, seed 1
   :header-rows: 1

   * - step
     - RTL of release 1.5
     - mended RTL
   * - taken-body loop of 13, CTRL 7
     - 17.8% mispredicted, 36 of 253 loop-decided predictions wrong, never learned
     - 5.9% of 540 branches mispredicted, learned in cycle 1,284 with trip 13 and exit 0, 319 loop-decided predictions, none wrong
   * - the same, CTRL 5
     - 10.4%
     - 10.4%
   * - loop of 20 sharing its row with a random branch
     - none of 553 predictions loop-decided, 27 exits mispredicted in 27 instances
     - learned in cycle 4,719, then 562 of 562 predictions loop-decided and no exit mispredicted over 3,000 cycles

Layouts in the working build
----------------------------

Each layout was first made in the working build at eight threads. What
stopped or failed there, and what changed:

- A0's tree stage stopped: no tree net gave ``u_queue_index`` 40 ps of lead
  at FF. The six nets nearest the wanted arrival gave 28.6 to 37.4 ps, or
  60.0 ps at 50.3 ps of slew on ``clknet_1_0__f_clk``, over the 48 ps that a
  tap allows, and the root net, which gave 86.5 ps, was never tried. Every
  net within 40 ps of the wanted arrival is now tried (commit 9c07f27).
- The portrait's tree stage stopped on ``u_pht3``: its only net with the
  lead, the root, read 48.6 ps once ``u_loop2`` and ``u_loop3`` hung their
  taps there. Hanging a failed macro first in the next attempt ran through
  twelve orders without a fit. The portrait's taps now take BUFx12 (1.16 fF
  of input) instead of BUFx12f (2.26 fF), and all twelve were hung in the
  first order.
- A0's first timing run with ``scan_en`` free in shift missed hold at FF by
  3.9 ps on four paths from ``u_reg_port.request_address`` into
  ``u_registers.access_address``, functional D pins that no shift cycle
  uses. Hold between the clocks into D pins is now cut in shift as in func
  (commit 3fba0ce).
- The speed grade's clock pins read 63.8 ps at ``u_lookup.pred_loop[0]``,
  over 60, and 18 pins missed: the late-capture stage put the 19 prediction
  registers behind one BUFx2 per leaf net. A delay buffer now drives at most
  eight flops (commit 98634dc), and the worst clock pin reads 51.0 ps.
- P1's mapping stopped on ``u_lookup.f4_decide[0]``: P0 routed that flop's D
  net on M7, and confidence bit 7's flop output on M6. P0's route stage now
  keeps the nets that P1 rewires or reads on M2 to M5 (commit 2274e25).
- P1 did not meet 75 ps in three rounds: the split buffers of three inverter
  outputs next to the register block landed 18 to 21 µm away and read 79 to
  90 ps. The mapper now gives split nets the nearest buffers first, and one
  run later a net of the change itself read 98.5 ps and goes behind a buffer
  too. Address bit 3 and data bit 0 are read at their flops, and P0's term
  for bit 1 clear and bit 0 set replaces a gate. P1 then met the limit in
  its third round with 18 spare BUFx4.
- C0's frozen table named release 1.5's removed cells. The relaid B0 names
  the same cones otherwise, and the table names the fifteen cells that the
  patch removes now.
- Six sign-off runs started side by side ran out of memory: the kernel
  stopped their routing and timing tools (5 to 8 GB each), and three later
  runs, beside the bench's mutant runs, lost tools the same way. No result of those
  runs is used. Sign-off runs were then made one or two at a time.

The clean-checkout run
----------------------

A clean clone of commit 2716d77 was made beside the locked limits in
``/work/rel-1.6`` with an empty ``build/`` folder and ``HOME`` pointing to an
empty folder, and one command rebuilt and judged the six layouts:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/rel16home make signoff SIGNOFF_FLAGS=--record THREADS=8

It started at 04:37 UTC on 2026-12-22.
It stopped after 92 minutes, at the view check of the speed grade (06:09):

.. code-block:: text

   SIGNOFF PASS bonito_bpu-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bonito_bpu-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bonito_bpu_1066: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bonito_bpu_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bonito_bpu_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bonito_bpu_portrait_p1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ...
   FAIL  setup/func/SS                views 23.62 ps, sign-off 27.90 ps, difference -4.28 ps (at most 3.0)
   1 checks failed
   make: *** [flow/grade.mk:32: check-views-1066] Error 1

The six sign-offs recorded their figures (commit 2b3c7a0). ``make checks``,
``checks-1066``, ``checks-c0``, ``checks-portrait`` and ``checks-p1`` had
passed before the view check, every bad input failing its check, among them
the spare check's eight, the lead check's two and P1's ECO on a net with
wiring on M7 (``u_lookup.f3_tag[13]``). The view checks of A0 and B0 had
passed too.

In the same folder, ``make -k check-views equiv-final mask-list-p1
THREADS=8`` then ran what the command had left (until 06:26). The view checks of C0, P0
and P1 passed (0 checks failed on each, the grade's failing as before), the
ten proofs of the six routed netlists in two steps were EQUIVALENT, both bad
netlists were rejected, and P1's mask list found M2, M3, M4, M5 and V1 to V4
differing from P0, as in run p1-r1.

The grade's view miss
~~~~~~~~~~~~~~~~~~~~~

The view session's worst setup path at SS is the sign-off's, ``flush_qid[0]``
to ``u_lookup.pred_qid[2]``. Stage by stage the two timers agree within 1.5
ps but at the OA331x2 cell ``_43755_``, whose inputs A2 and A3 share the net
``_12998_``: the view session takes 56.86 ps from A2, the sign-off 52.5 ps.
That is the term for inputs that switch together which the view session's
timer adds and the sign-off's leaves out (design review G1; run views-t2 in
the record of p1-r1). The views are the pessimistic side by 4.28 ps against
the check's 3 ps. The miss stands in ``signoff/pending``; the check and its
tolerance are unchanged.

Figures
-------

.. list-table:: sign-off figures of rel16-r1 against release 1.5 (ps; hold in func at SS and FF)
   :header-rows: 1

   * - layout
     - setup
     - hold
     - shift hold at FF
     - cells
     - cell area (µm²)
     - utilization
     - power (mW)
     - release 1.5 setup / hold / cells
   * - A0
     - +47.5
     - +26.2 / +7.4
     - +7.4
     - 53,091
     - 7,792.5
     - 53.2%
     - 82.41
     - +84.5 / +15.7, +5.2 / 55,824
   * - B0
     - +47.5
     - +22.0 / +5.3
     - +5.3
     - 53,990
     - 7,858.0
     - 53.5%
     - 82.42
     - +85.1 / +15.9, +5.1 / 56,758
   * - grade
     - +27.9
     - +23.0 / +5.1
     - +5.1
     - 67,607
     - 8,667.1
     - 57.6%
     - 93.93
     - +31.4 / +24.2, +3.0 / 65,428
   * - C0
     - +46.2
     - +22.0 / +4.7
     - +4.7
     - 54,031
     - 7,861.5
     - 53.5%
     - 82.43
     - +85.0 / +15.7, +5.1 / 56,800
   * - P0
     - +28.8
     - +20.2 / +4.9
     - +4.9
     - 56,817
     - 8,042.3
     - 54.6%
     - 82.55
     - +45.0 / +18.6, +4.1 / 56,991
   * - P1
     - +25.6
     - +20.2 / +4.9
     - +4.9
     - 56,817
     - 8,042.3
     - 54.6%
     - 82.68
     - +43.8 / +18.6, +4.1 / 56,991

Shift now times the scan enable: its setup at SS has +4.62 ns on A0 and at
least +4.50 ns on every layout (the grade), against 7 ns less its tree, and
its hold is met in every shift hold figure above. A0's worst setup moved to
the event counter's carry into ``u_registers.lookups[31]`` (+47.5 ps), then
flush to prediction (+58.4 ps), which stood at +84.5 ps in release 1.5; the
cause was not traced. The grade's port registers now spread 45.9 ps of the
46.9 ps allowed.

The routed DEFs and the synthesized netlist of the clean run equal those of
the working build of the same commit byte for byte:

================================  ================================
file                              MD5
================================  ================================
A0 ``flow/final.def``             0d8d22bf978ae5ec9472b005282cbf10
B0 ``b0/final.def``               18ea102aa1d2d72759ca0fb2c6cdad70
grade ``g1066/final.def``         aa93b7c9d2d196172ee0c8b2d031246d
C0 ``c0/final.def``               7daf6c0bda157859ad4666d157474b01
P0 ``portrait/final.def``         93903f0c61b9fbefd1bd9ad02377a17a
A0 synthesized netlist            284831f08908d5caba2fce761a1afd3a
================================  ================================

The mended RTL moved the pins that the pin placer places by the netlist: 182
of A0's 200 pins (the ``fetch_*`` pins by up to 21.0 µm along the north
edge) and 109 of P0's (the retirement, flush and register pins by up to
17.7 µm along the south and west edges), read against floorplans of release
1.5's commit 3b87d9d rebuilt for the comparison. The LEFs differ from
release 1.5's accordingly.

rel16-r2: the release bars on the same layouts
----------------------------------------------

Once the figures were recorded (commit 2b3c7a0), the clean clone took that
commit, which changes no input of a layout, and ``signoff run --release``
judged each layout of rel16-r1 again, with the recorded figures compared,
from 06:04 UTC, one or two runs at a time:

.. code-block:: text

   SIGNOFF PASS bonito_bpu-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bonito_bpu_portrait_p1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record item passed on each (19 to 21 figures), so the sign-off
reproduced every recorded figure at the release bars; the last run ended at
07:09. These are sign-off runs on the layouts of rel16-r1, not a release:
the layouts were not made again in one release command, and the grade's
view miss is open.

CI
--

``.ci/run`` on a clean clone of commit 2b3c7a0 with an empty environment
passed in 8 min 4 s (484 s), beside the release-bar sign-off of C0 (run
ci-r8). The loop run's two new steps add about 15,000 cycles to the bench.

What was not run
----------------

No release command was run. The grade's view miss was not worked round, and
its check and tolerance are unchanged. The pin moves were read from
floorplans rebuilt at release 1.5's commit, not from its released LEFs,
which are not on this machine. Why A0's and P0's worst setup fell was not
traced.
