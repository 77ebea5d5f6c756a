Bonito-BPU design review
========================

The plan was reviewed against the requirements before design work began. Each finding below was shown with a concrete failing case, and its fix is part of the implementation plan and of the interface specification. No target was relaxed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flush in cycle *c* applied in *c* + 1 leaves a valid prediction of a younger, squashed block at the outputs in *c* + 1. Applied one cycle later, it would also squash the first correct-path request of *c* + 1.
     - serious
     - The flush is registered with its range check at the end of *c* (X0). In *c* + 1 (X1) it squashes the queue and F1 to F5, the X0 flag forces the ``pred_*`` outputs to zero, and queue IDs are allocated from the tail that X1 leaves. The prediction presented in *c* belongs to the squashed path.
     - bench run ``test=flush_phases``
   * - R2
     - The loop checkpoint had no room for the exit direction and age. A hit that does not override, retired taken, cannot be told from the loop exit, so trip counts are never learned, and a miss cannot choose a victim by age.
     - serious
     - ``u_queue_loop`` holds the trip count, confidence, hit and exit direction of each slot, and the override flags move to ``u_queue_index``. The 4-bit age of each slot is saved in the queue entry flops.
     - bench run ``test=loop_learn``
   * - R3
     - Delaying a table write that meets a read of the same row cannot sustain one training per cycle, because a one-block loop reads and writes the same history, pattern and loop rows each cycle.
     - serious
     - Writes are not delayed. The wrapper registers the write row, mask and data and merges them into the next cycle's read data of that row.
     - bench runs ``test=one_block_loop`` and ``test=workload``
   * - R4
     - Block B replaces loop row 5 while copies of block A with saved hits on the old entry are in flight. Their retirement trains row 5 under B's tag with A's trip count, and B is then overridden with it.
     - serious
     - Each loop entry has a generation bit in flops that toggles on replacement, and each queue entry saves the bit it read. Training treats a saved hit with a stale generation as a miss.
     - bench run ``test=loop_replace``
   * - R5
     - With the head moving only in T3, back-to-back retirements were rejected. A flush of a block that had just retired was still accepted, and squashed good blocks.
     - serious
     - A retire pointer advances in T1 and checks retirements. A flush is legal from the retire pointer, as it stood before a retirement in the same cycle, to the tail. Entries are freed in T3.
     - bench runs ``test=retire_flush`` and ``test=workload``
   * - R6
     - ``fetch_ready`` was still high in the first cycle with ``rst_n`` low, so a request presented then was dropped without a prediction.
     - serious
     - A transfer needs ``rst_n`` high, and the fetch unit shares the reset. ``fetch_ready`` is low from the first edge that samples ``rst_n`` low.
     - bench run ``test=core_reset``
   * - R7
     - A reset of ``reg_rst_n`` alone left a stale acknowledge behind, and a request could reach the ``clk`` side while the ``reg_clk`` side was in reset.
     - serious
     - ``reg_req`` is registered in a ``reg_clk`` flop reset by ``reg_rst_n``. After that reset no new request is forwarded until the synchronized acknowledge reads low, and ``reg_ack`` is the registered request and the synchronized acknowledge.
     - bench run ``test=reg_reset``
   * - R8
     - With the register ports sampled in ``clk``, the 1.0 ns crossing bound would have to include the 2.0 ns input delay, and the budget on ``reg_clk`` could not be met.
     - serious
     - Every ``reg_*`` port is registered in or driven from a ``reg_clk`` flop at the west edge, and each crossing is flop to flop under ``set_max_delay`` of 1.0 ns.
     - early sign-off run on the placed DEF in every CI run (``make test-early``), and setup and hold in ``func`` and ``shift`` in the full sign-off of run a0-r7 and later
   * - R9
     - If A0 closes only to 100 ps transition and 5 ps hold uncertainty, B0 does not fit in 4% of instances. Small RVT gates on common nets pass 100 ps and fail 75 ps, repaired hold endpoints sit within one buffer of zero, and the early clock of the macros shrinks to about 29 ps at FF.
     - serious
     - A0 closes with repair margins on transition and hold. The nets over 75 ps and the hold endpoints short of 10 ps are counted on the routed A0 before freeze and must stay well under 4% of instances. The macro clock pins are clocked at least 35 ps early at FF.
     - headroom count of ``make check-targets`` on the routed A0 (runs a0-r7 and later), macro clock lead in the clock stage's report, and the B0 ECO runs with their change counts (runs b0-r1 and later)
   * - R10
     - A clock gate whose enable is low during reset stops a synchronous reset, so the valid bits behind it stay random after power-up or scan.
     - minor
     - Every gate enable is forced on while its reset is asserted.
     - ``make check-reset-x``, a four-state simulation of the RTL from an unknown state, which fails on the bad input that leaves a gate closed in reset
   * - R11
     - With ``scan_en`` held at 1 by case analysis, the timer passes no edge through the clock gates, so the flow leaves the shift hold paths of about 7,500 flops unrepaired while sign-off times them.
     - minor
     - The flow's layout mode and the sign-off shift mode leave ``scan_en`` free, so that shift times the scan enable against its 3 ns budget. Only ``func`` holds it, at 0.
     - shift-mode hold in the full sign-off of run a0-r6 (one miss on a synchronizer's D pin, answered in a0-r7) and later
   * - R12
     - The 60 ps clock transition limit with the specified port driver puts the root buffer within about 38 µm of the ``clk`` pin, and a pattern macro at the middle of the north edge would push it farther.
     - minor
     - The middle of the north edge is kept free of macros for the clock entry and root buffer.
     - electrical check of the full sign-off, run a0-r7 and later

R1 to R7 are covered by testbench runs, which compare every output in every cycle with the reference model. R8 to R12 are covered by the flow, the sign-off command and the project's own checks, and the runs named are recorded in ``runs/``.

Second review
-------------

The plan and the interface specification were reviewed a second time by working cases through them. Each case below held against the plan. The directed tests were run first on the design as it stood, and the result is given with each case. The fixes changed the flush port and the slot numbering, so the tests also run on the new design against the updated reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - Copies of a block with slots 1 and 0 are accepted one cycle apart. When the earlier slot is predicted taken, the later slot is not executed, but the copy behind still shifted the later slot's predicted direction into its history. Training started from that history, so the false bit reached the history table. Recording nothing instead would make the next pattern row depend on a direction formed in the same cycle. The directed test failed on the design as it stood.
     - serious
     - Every active slot records exactly one bit per block, its direction on the path and 0 behind a taken slot, in prediction, flush and training alike. The row then uses known bits only, and the column takes the new bit in F4. The iteration count of a slot behind a taken slot is held, and F3 forms the loop direction for each count that the copy ahead can leave, for F4 to select.
     - bench run ``test=one_block_loop``, the directed case behind a taken slot, with a count held behind a corrected slot
   * - R14
     - A block ends in a wrong indirect target or takes an exception with its directions right. The flush port could only correct a direction, so either the younger blocks stayed queued and the queue filled, or a flush naming slot 0 not taken kept the predictions of slots that never ran. The directed test showed the kept slots on the design as it stood.
     - serious
     - The branch unit flushes every redirect. ``flush_correct`` says whether a direction is corrected, and ``flush_slots`` names the slots that stay in the block, so the others are dropped.
     - bench run ``test=flush_phases``, the redirect at queue ID 20 and a sweep of redirects over every queue ID and slot
   * - R15
     - A flush in the cycle after an older flush names a block that the older flush squashes. Checked against the tail register, it would pass and move the tail back over squashed IDs, and the queue would hang.
     - serious
     - Already handled. The X0 range check excludes every entry that the flush in X1 squashes, so the second flush is ignored with ERROR bit 1. Flushes in both age orders are tested, and the directed test passed on the design as it stood.
     - bench run ``test=retire_flush``, the flushes of blocks 10 and 15 in both orders
   * - R16
     - A block with branches at instructions 1 and 4 is entered again at instruction 2 after branch 1 was mispredicted taken. With slots counted from bit 0, branch 4 moved to slot 0 and used branch 1's history, pattern and loop state, and the flushed block kept a prediction for it as well. The directed test failed on the design as it stood.
     - serious
     - The mask marks the branches from the entry point to the end of the block, and slots are counted downwards from bit 7, so a block entered in the middle keeps its slot numbers. The branch unit leaves the slots that fetch requests again out of ``flush_slots``.
     - bench run ``test=flush_phases``, the block entered again at instruction 2, also with its flush and retirement in one cycle
   * - R17
     - After a completed access, ``reg_rst_n`` is low for one ``reg_clk`` cycle and a new read is raised at once. If the acknowledge were formed from the registered request, the stale synchronized acknowledge would answer the new read before it is performed.
     - serious
     - Already handled. ``reg_ack`` is formed from the forwarded request, and after ``reg_rst_n`` no request is forwarded for three cycles and then only while the synchronized acknowledge reads low. The directed test with resets of one to three cycles at several phases passed on the design as it stood.
     - bench run ``test=reg_reset``, resets of one to three cycles at seven points of an access
   * - R18
     - Blocks B, C and A are in flight on one loop entry owned by A. B's miss replaces the entry, C's saved miss passed the age check and replaced it again, which toggled the generation bit back, and A's saved hit then trained the new entry with A's trip count. The directed test failed on the design as it stood.
     - serious
     - The generation check applies to saved misses as to saved hits, so a stale miss neither replaces the entry nor writes its age. Because training is in order, every block that read the old generation retires before a second replacement is possible.
     - bench run ``test=loop_replace``, blocks B, C and A on every loop entry of every slot

Hand-off reading
----------------

Before the hand-off, the README, the run records, the documents and the scripts of the closed design were read for what an integrator or a later team would miss. Nothing was run for the reading itself. Each finding is answered below by a run, a fix or a written reason.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - ID
     - finding
     - answer
     - where
   * - H1
     - The sign-off's comparison of the routed netlist with the RTL leaves 6 of 31,062 compare points to 20,000 random cycles, and no document names them or says why.
     - The six points are ``u_queue.occupancy[5:0]``, the queue occupancy of the STATUS register, a count of the 38 allocation bits. The RTL adds the bits one at a time, and synthesis builds the count as a tree of adders, so the two forms share no inner points and the sign-off's proof leaves the low six bits undecided. A synthesis with the option that leaves out the rewrites hardest to prove was placed and compared the same way and left the same six points, so the cause lies in the form of the count in the design, not in a setting, the flow or the constraints. The design is left as it is. The project's own equivalence job proves the routed netlists equal to the RTL in full in two steps (the synthesized netlist against the RTL, guided by the synthesis stages, and the routed netlist against the synthesized one), and ``make signoff`` runs it (``equiv-final``).
     - run record release-1.0, README, tools/README.rst
   * - H2
     - Neither the README nor the integration notes give the block's power, which core integration needs for its supply grid.
     - The sign-off's power run gives 82.4 mW for A0 and for B0 on the sustained workload at TT, of which 74.2 mW are the macros and 8.3 mW the standard cells. The macro figure rests on their typical-only Liberty and on the powers that the limits state for them, so the total is an estimate.
     - integration notes (Power), README
   * - H3
     - The README gives 55,824 cells against about 50,000 planned, which reads as a 12% miss.
     - The estimate counted placed cells, and the queue depth was chosen on 48,559 placed cells at an earlier RTL. The frozen RTL places 52,320 cells and routes 55,824 after the tree and hold cells. The plan now gives each stage's count and the planned routed size of about 56,000. No depth or function was changed.
     - plan (Cells), README
   * - H4
     - The routed picture shows one layer's wires over everything, so macros, clock trunk, straps and pins cannot be seen.
     - The picture now draws the macros, the clock trunk from the mid-north pin and the M5 to M7 straps over pale signal wiring, and the README keeps one small picture at its top.
     - ``doc/images/routed.png``, ``flow/routed_picture.py``
   * - H5
     - The worst setup path, from ``flush_qid`` to the prediction registers, is not described, so a faster speed grade would have to find it again.
     - The plan gives the path's parts, positions and delays, and the order in which it would be shortened: the capture clock of the prediction registers, then the range check ahead of the clear, then the external budget of the flush inputs.
     - plan (Worst path)

Speed grade 1066
----------------

The plan for the 1,066.67 MHz speed grade was reviewed before its first layout, and release 1.0 was read again for what the grade and a later team need. Each finding is answered by a run, a check or a change below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - ID
     - finding
     - answer
     - where
   * - S1
     - With only the die area held, a die of another shape or A0's die with moved pins would pass, and the grade would no longer take A0's place.
     - The grade's sign-off configuration holds a frozen table against A0's routed layout on ports, pins, pin order and outline, and the floorplan copies A0's 200 pins. The view check holds the grade's LEF to A0's in outline, every signal pin and every M7 supply pin, and fails on a moved supply strap.
     - sign-off frozen of run g1066-r3, ``make check-views``
   * - S2
     - Scaling the retirement and flush budgets with the period assumed that the flight across the core gets faster with the clock.
     - The budgets are 528 ps (the scaled 378 ps plus A0's 150 ps of flight), and ``rst_n`` and the ports outside their mode keep 500 ps, in the ``1066`` variant of the constraints.
     - sign-off sdc and slack of g1066-r3
   * - S3
     - Only the external delay of the worst path shrinks, so the flush path falls to about +7 ps and every inside path with less than 129 ps at A0 fails.
     - A0's layout was timed at the grade's constraints first (g1066-r0): the flush path reads +7.4 ps, and 39 endpoints fail, the 38 clock gate enables from ``rst_n`` and one event counter bit. Port paths of retirement and flush lose 77 ps, not 129 ps. The plan lists the changes that answer each class, and the grade signs off with +31.4 ps.
     - run records g1066-r0 and g1066-r3, plan (Speed grade 1066)
   * - V1
     - The view check's setup tolerance was widened to take the Liberty's known optimism on ``fetch_mask``, so a model more optimistic than its layout could pass.
     - The model writer's setup search does not follow arcs that start at a cell output, such as the full adder's carry-to-sum arc. The view flow now raises each setup table of the model to the layout's own setup at each input slew, and the Liberty comparison is one-sided (1 ps optimistic, 3 ps pessimistic) at SS, TT and FF for A0, B0 and the grade. A setup arc made 2 ps short fails the check and one made 2 ps long passes.
     - ``flow/timing_view.tcl``, ``make check-views``, integration notes (Hand-off views)
   * - V2
     - No document says which nets or which limit the 12,358 buffers and inverters of placement repair serve.
     - ``make buffer-origins`` counts them by step, block and signal. Most come from the placer's own repair, on the wide nets of the decoded queue IDs and ``scan_en`` for transition, and on the register outputs for setup; few lie on A0's worst paths, while on the grade they are part of the critical paths.
     - plan (Repair cells)
   * - V3
     - The runs give only the single worst path of each layout.
     - The run records give the worst setup slack of each class of path for A0 (from the release run of release 1.0) and for each grade run (``scripts/path_classes.py``).
     - run records g1066-r0 and g1066-r3

C0 stepping
-----------

The findings below concern the plan for the C0 stepping and the views of release 1.1. Each is answered by a run, a check or a change.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - finding
     - case
     - answer
     - where
   * - C1
     - As CTRL bit 3, the freeze would need the held request field of write-data bit 3, which B0 does not have, and so a new ``reg_clk`` flop and port load that the budget and the crossing bound do not allow.
     - FREEZE is bit 0 of a register of its own at 0x008, loaded from the held field of write-data bit 0, which B0 has. The patch adds no ``reg_clk`` flop and no port load.
     - sign-off ``equiv``, ``rtl``, ``crossings`` and ``sdc`` of run c0-r1
   * - C2
     - A flop stitched by distance alone could land ahead of chain 7's lockup latch and mix the two clocks' segments.
     - The ECO stitches the FREEZE register behind a ``clk`` flop on its own clock leaf. It went into chain 0, which now holds 1,227 flops.
     - sign-off hold in ``shift`` at FF, ``make checks-c0`` (scan shift through all eight chains)
   * - C3
     - A check with one window for each counter passes a counter that is frozen a cycle late.
     - The interface specification gives one freeze cycle for all four counters and the counters' event latencies. The freeze run looks for one cycle inside the write's window that explains all four frozen counts, and a copy of the RTL in which one counter freezes a cycle late must fail it.
     - bench run ``freeze``, ``make check-c0-freeze-case``
   * - C4
     - As CTRL bit 3, a freeze write would rewrite the other CTRL bits.
     - Answered by C1: FREEZE is written alone and may be written at any time.
     - bench run ``freeze``
   * - V4
     - The Liberty views have no shift-mode arcs, so the core cannot time its scan connection to the block.
     - Every layout gets a shift-mode Liberty at SS and FF, written with ``scan_en`` free, and the view check compares its scan ports and ``scan_en`` with the layout, one-sided as for the functional views. The functional Liberty files are written as before.
     - ``make check-views``, integration notes (Hand-off views)

Portrait derivative
-------------------

The findings below concern the plan of the portrait derivative and its limits. Each is answered by a goal, a check or a run.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - finding
     - case
     - answer
     - where
   * - P1
     - Limits that bound the outline by its area alone pass C0's landscape layout (182.736 × 114.48 µm) or a 144 µm square.
     - A sign-off goal holds height over width to 1.55 to 1.65 (``portrait_aspect``). The project's target check measures the ratio on the routed layout and fails on a die turned to landscape.
     - sign-off ``goals`` of the portrait, ``make checks-portrait`` (outline, bad input ``tests/cases/portrait_landscape.tcl``)
   * - P2
     - At most 20,920 µm² and 53% as A0's cannot both hold exactly on A0's grid: A0's 1.6:1 rule gives 115.344 × 181.44 µm, 20,928 µm², over the cap.
     - The portrait takes the largest die on the floorplan's grid under the cap, 113.616 × 183.6 µm (20,860 µm², 1.616). The target check holds the core to the largest that the grid allows and the routed utilization to the project's window of 50 to 56%. Release 1.3's layout read 57.2%, and run portrait-r3 reads 53.8%, still over the 53% that the outline was sized for (plan, Portrait derivative, Area).
     - ``make checks-portrait`` (core with the bad input ``tests/cases/portrait_short_core.tcl``, utilization with ``tests/cases/portrait_over_window.tcl``), sign-off ``goals`` (area)
   * - P3
     - The history pair at A0's north-west anchor overlaps ``u_pht0`` by about 2.3 µm in a 109.3 µm core.
     - The pair stands on the west edge with its top 37.632 µm under the core top (at least 37.6 µm).
     - sign-off ``placement``, ``make checks-portrait`` (clearance, bad input ``tests/cases/portrait_history_high.tcl``)

Portrait area recovery
----------------------

The findings below concern the plan to lay the portrait out again in its outline at a lower utilization, after release 1.3. Each is answered by a check, a run or a change of the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - finding
     - case
     - answer
     - where
   * - A1
     - A goal of 54.0% left 84 µm² for every step after placement. The placement at 75 ps already stood at 53.6% with taps counted, and the portrait grew 3.6 points after placement where A0 grew 2.5. The only support for the pre-route lever was a clock figure on a double-width trunk.
     - The budget is kept in points of the core with taps counted once. The bar is the project's window (at most 56%), the goal the specification's 53%, with C0's 54.2% to beat. An account of area by stage and by buffered signal, on release 1.3's portrait and on A0, came before the next layout, and the slew correlation was measured on the signal nets that placement buffered. Run portrait-r3 routes at 53.8%.
     - run record portrait-a1 (the account), ``make checks-portrait`` (utilization on the routed layout)
   * - A2
     - Hold cells were named as a lever, but the portrait's 282 µm² equal C0's 291 µm², and the worst routed hold end held only +4.4 ps at FF.
     - Hold cells are not a lever, and the hold margins stay. Run portrait-r3 holds +5.2 ps at FF, and its hold buffers take 4.01% of the cell area.
     - sign-off hold at FF of run portrait-r3, ``make checks-portrait`` (hold buffers)
   * - A3
     - Lowering the macro clock leads gives at most about 13 ps at FF (48.2 ps at ``u_lht0`` against 35 ps), costs the same on the read paths and on hold at the macro inputs, and a low lead failed nothing, since the final stage only printed it.
     - The leads are not lowered. Placement times each macro's lead as setup uncertainty at its clock pins, so the training's writes into the loop macros are met before the tree without moving the loop pairs. ``make check-macro-lead`` reads each macro's lead on every routed layout and fails under 35 ps at FF. The least lead in portrait-r3 is 45.0 ps (``u_lht0``).
     - ``make check-macro-lead`` (bad input ``tests/cases/macro_lead_late_clock.tcl``, which fails at 7.6 ps), sign-off hold at the macro inputs
   * - A4
     - A window check alone (50 to 56%) would pass a core cut short by a row, since the core-size test that it replaced would go.
     - The largest-core test stays beside the window, as a result of its own in the target check.
     - ``make checks-portrait`` (core with the bad input ``tests/cases/portrait_short_core.tcl``, utilization with ``tests/cases/portrait_over_window.tcl``, 1,400 µm² of added cells)
   * - A5
     - B0's 68 µm² were 930 hold buffers and 4 transition buffers on an A0 already repaired to 75 ps at the tree, so B0 does not show what the 75 ps limit costs in a new layout.
     - The account compares the portrait stage by stage with A0 and cites B0 only for hold.
     - run record portrait-a1

Spare cells and the P1 metal stepping
-------------------------------------

The findings below concern the plan for the portrait's base with spare cells (P0) and its first metal stepping (P1), and release 1.4's portrait. Each is answered by a check, a run or a change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 20

   * - finding
     - case
     - answer
     - where
   * - E1
     - Keeping M6 and M7 unchanged fails with the flow's incremental routing, which reroutes untouched nets and moves clock wires. OVERRIDE's net runs about 80 µm across the die, signals route on M2 to M7, and C0's change of the same kind rerouted 147 nets, 50 of them on M6 or M7. P1's frozen table named no layers.
     - P1's frozen table holds M6, M7, V5 and V6. The changed nets are routed on M2 to M5 in a session in which every other net is held as special wiring, and the new wires are spliced into the DEF. The ECO stops on a change that would take out wiring on M6 or M7, and a net of P0 that reaches them is read from a copy below them. 104 nets changed, none on M6 or M7, and the GDS of P0 and P1 differ on M2 to M5 and V1 to V4 alone.
     - sign-off frozen of P1 (layers), the mask list of run p1-r1, ``make check-p1-upper-case``
   * - E2
     - Small spare gates cannot drive 15 µm within 75 ps at SS (98 ps for AOI22xp5, 136 ps for NOR2xp33), and P0's worst pin is already near the limit.
     - The spare gates have drive 1 and each cluster two BUFx4. The ECO also keeps P0's own nets under the limit: a tap goes behind a spare buffer unless its driver has room for the new wire, and a net still over the limit after routing is split behind a spare buffer in a second round.
     - P0's spare list (plan, Spare cells); sign-off electrical of P1 (slew at SS)
   * - E3
     - Keeping the spare flops from change stops the tree builder, so P0 never reaches its tree.
     - Only the spare gates, buffers, ties and tie nets are kept from change. The spare flops are fixed and free, and the tree hangs them on ungated ``clk`` leaves.
     - run p0-r1, ``make check-spares`` (flops, dont-touch, each with a bad input)
   * - G1
     - The view check held the portrait at 2.92 ps of its 3 ps tolerance, because the view session's timer took a rise of the AO332x1 cell ``_43998_`` (B2 and B3 on one net) 4.16 ps slower than the sign-off's, and which arc table each took was not read.
     - Both timers keep all 19 arcs from B2 to Y of the cell and take the same worst one (28.39 ps at the instance's slew and load at SS). The view session's timer then adds a term for inputs that switch together (3.95 ps), which the sign-off's timer leaves out. A SPICE simulation of the cell from the kit's netlist put the effect of B2 and B3 switching together at +2.75 to +2.96 ps on the rise at SS (+1.5 to +1.7 ps at FF) and −3.9 to −5.2 ps on the fall. The views are therefore the nearer to the cell and err on the safe side for setup, and the view flow was not changed. The sign-off's timing is about 2 ps optimistic on such paths for setup and a few ps optimistic for hold on tied falls; 10,859 cells of the portrait have two inputs on one net.
     - the view check of P0 and P1 (``make check-views-p1``), the record of run views-t2 in the P1 run record; the speed grade, whose views missed the check by 1.28 ps on the same term in run rel16-r1 (4.36 ps at an OA331x2), is laid out with such cells replaced (``flow/untie.py``), and its view check passes within 0.77 ps (``make check-views-1066``, run g1066-r4)
   * - G2
     - The portrait's congestion map was 210 pixels wide, with no die outline, macros, layer or scale.
     - The map is drawn from the global router's guides before detailed routing, one panel per layer from M2 to M7, with the outline, the macros by name, a colour legend, the tile size and a scale bar.
     - ``make congestion-map-portrait`` (run p0-r1)
   * - G3
     - The lead check passed a database with fewer than twelve macros.
     - The check counts the macros against the floorplan's twelve.
     - ``make check-macro-lead-case`` (bad input ``tests/cases/macro_lead_missing_macro.tcl``)

D4 of the withdrawn compact derivative is read again: the rule that every cell serves the function governs the RTL and its synthesized logic, and spare cells, like taps and fill, belong to the layout (plan, Spare cells).

Checked without a finding
-------------------------

The review also recomputed the following and found no fault: the row and field widths of the macros, one read and one write per macro per cycle with forwarding, the bypass for copies two and three cycles apart, the area and outline estimate, the pin counts per edge, the five-cycle latency, and the first estimates of the three single-cycle paths at SS.
