g1066-r0: A0's layout read at the speed grade's constraints
=============================================================

Before any layout of the speed grade, the routed A0 layout of release 1.0 was
timed under the grade's constraints and limits, with the grade's sign-off
configuration pointed at A0's files:

.. code-block:: text

   signoff run signoff/bonito_bpu_1066.toml --only timing -D layout=build/flow -D synth=build/synth \
     --out build/signoff/g1066-read -j 8

The constraints of the grade's variant give ``clk`` 937.5 ps, 10 ps of hold
uncertainty, 75 ps of signal transition, budgets of 378 ps on the fetch
inputs, 422 ps on the outputs, 528 ps on retirement and flush, 500 ps on
``rst_n`` and a 0.9 ns crossing bound. The sign-off parasitics of A0 were
extracted again by the run.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst _43840_/B3 0.07617 ns (at most 0.075)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.026723 ns (at least 0), rst_n to u_training.u_t2_gate.u_icg/ENA;
                39 of 21063 endpoints miss, by 0.6102 ns in all
   figures: period_ns=0.9375 setup_slack_ns=-0.026723 hold_slack_ns=0.000193 ... max_delays_ns=0.9

Setup at TT and FF passes (+91.4 and +159.4 ps), hold passes at every
corner, narrowly at FF (+0.2 ps, with five ends under 2 ps), and shift mode
passes. The exceptions, clocks and constraint checks pass.

Paths by class
--------------

Each setup endpoint at SS is put in the class of its worst path
(``scripts/path_classes.py``, on the sign-off's endpoint table of func at
SS). The A0 column is the release run of release 1.0 at A0's own
constraints. Slack in ps.

====================  =========  ==========  =========  ==========
class                 endpoints  A0, worst   grade,     grade,
                                             worst      failing
====================  =========  ==========  =========  ==========
reset                 1,868      +102.4      -26.7      38
event counters        231        +124.0      -5.1       1
flush to prediction   19         +84.5       +7.4       0
lookup                1,663      +151.1      +21.9      0
training              810        +159.9      +30.8      0
queue                 11,125     +193.1      +33.5      0
macro inputs          1,260      +170.5      +41.3      0
pattern loop          553        +173.7      +44.5      0
flush broadcast       102        +123.4      +46.3      0
queue compare         80         +182.9      +53.7      0
retirement            16         +119.4      +82.2      0
prediction outputs    29         +218.3      +89.1      0
fetch                 36         +211.9      +134.7     0
crossing              49         +700.5      +600.5     0
====================  =========  ==========  =========  ==========

The plan expected the flush path near +7 ps, and it reads +7.4 ps. It also
expected every path with less than 129 ps at A0 to fail. That holds for
paths inside the block, which lose the whole 129 ps of the period, but the
port paths of retirement and flush also gain 52 ps of budget, so they lose
only 77 ps. Of the 71 endpoints under 129 ps at A0, the 38 reset endpoints
and one event counter bit fail. The 19 flush-to-prediction endpoints keep
+7.4 ps, and the 12 retirement endpoints keep at least +42 ps, but the
in-range registers that they end at are now led by the path from the queue
tail (+33.5 ps). The next inside paths, the queue into the lookup and into
the training, fall from +151 and +160 ps to +22 and +31 ps.

Every failing reset endpoint is the enable of a clock gate. The gates sit
high in the tree, so their clock pins lead the flops by the gate and its own
subtree (about 180 ps), while the ``rst_n`` budget counts from the mean
arrival at the flops and stays 500 ps. The pin-to-enable path (184 ps,
already SLVT after the port) and the RVT gate's 69 ps of setup leave
-26.7 ps. The event counter is the carry of the 32-bit flush count, which
synthesis built for 1,066.67 MHz.

The ten pins over 75 ps are signal pins that met A0's 100 ps limit; the
worst is 76.2 ps.
