# Bonito-BPU

Bonito-BPU is the local-history and loop direction predictor of one performance core. Each cycle it takes one 32-byte fetch block, looks up the local history of up to four conditional branches and their pattern and loop tables, and presents their directions five cycles later, ahead of the fetch unit's own predictor. Retirement trains it in order, the branch unit repairs it by queue ID after every redirect of the fetch path, and a register port on its own 200 MHz clock gives control, status and event counts. The block is implemented flat as `bonito_bpu` in ASAP7 at 937.5 MHz, with twelve register-file macros, in three steppings (A0, its ECO B0, and C0, a functional ECO of B0 that adds a counter freeze), as the speed grade `bonito_bpu_1066` at 1,066.67 MHz in A0's outline and pins, and as the portrait derivative `bonito_bpu_portrait`, C0's function laid out anew in a 1:1.6 portrait outline for the next core, whose base P0 carries spare cells and whose stepping P1 adds an early loop override in metal alone.

<img src="doc/images/routed.png" width="480" alt="routed layout of A0">

The routed A0 of run rel16-r1: signal wiring in pale grey, the twelve register-file macros in brown, the VDD and VSS straps on M5 to M7 in red and blue, the `clk` trunk from the mid-north pin in green and the edge pins in black (`make routed-picture`).

## Status

Release 1.6 (commit c667d2b) is the current release, and each of its six layouts is signed off. A clean checkout of that commit, beside the locked limits and with an empty `HOME`, ran `make signoff SIGNOFF_FLAGS=--release THREADS=8` in one command (section Release 1.6, [runs/release-1.6.rst](runs/release-1.6.rst)). It ended in SIGNOFF PASS at the release bars for `bonito_bpu-a0`, `bonito_bpu-b0`, the speed grade `bonito_bpu_1066`, the C0 stepping `bonito_bpu_c0`, the portrait's base P0 `bonito_bpu_portrait` and its metal stepping P1 `bonito_bpu_portrait_p1`, with every figure recorded in [runs/signoff.csv](runs/signoff.csv) reproduced, the project's own checks passing with every bad input failing, the view checks of the six layouts passing, the six routed netlists proved equal to their RTL and P1's mask list written. `signoff/pending` is empty. The layouts were made anew for the mended loop training rule and for the scan enable's timing in shift: A0, B0, C0, P0 and P1 are those of run rel16-r1 ([runs/rel16-r1.rst](runs/rel16-r1.rst)), byte for byte for A0, B0, C0 and P0, and the speed grade is that of run g1066-r4 ([runs/g1066-r4.rst](runs/g1066-r4.rst)), laid out from its synthesized netlist with the cells that have two inputs on one net replaced, so that its views time it as the sign-off does (`flow/untie.py`). The mended RTL moved the pins, so every LEF differs from release 1.5's (open items below). Release 1.5's layouts are superseded: their loop training learned a loop with a taken body backwards and held a loop row for good for a branch that is no loop, and their sign-off timed the scan enable in no mode. Every figure in the tables below comes from run rel16-r1, and the speed grade's from run g1066-r4, unless its source says otherwise; release 1.6 reproduced them.

| target (specification) | measured on A0 | source |
|---|---|---|
| core clock 937.5 MHz, setup at SS with 5% OCV and 32 ps uncertainty | +47.5 ps worst setup slack, func at SS | sign-off slack |
| hold at SS and FF, 5 ps uncertainty | +25.9 ps at SS, +7.4 ps at FF (func and shift) | sign-off slack |
| register clock 200 MHz, scan shift 100 MHz | met: reg_clk paths and shift setup +4.62 ns | sign-off slack |
| signal transition at most 100 ps, clock 60 ps | no violation, worst signal pin 76.7 ps; clock pins at most 31.4 ps at TT | sign-off electrical and clocks |
| insertion at most 350 ps at every flop and macro clock pin | 109.7 to 324.0 ps at SS with wires estimated from placement (104.5 to 291.5 ps with the sign-off's extraction), skew at the port registers 8.4 ps | `make check-clock`, sign-off clocks |
| macro clock pins at least 35 ps ahead at FF (R9) | 42.0 ps least (`u_queue_loop`), and the same on B0 and C0 | `make check-macro-lead` (the final stage also prints it) |
| port budgets (fetch 430, predictions 480, retire and flush 580, register 2.0 ns) | held | sign-off sdc and clocks |
| outline about 1.6:1, frozen at 20,920 µm² | die 182.74 x 114.48 um (20,920 um2), 1.596:1 | sign-off goals, `make check-targets` |
| utilization 53% (cells and macros over core) | 53.2% of the 19,654 um2 core | `make check-targets` |
| layers M1 to M7 | signals M2 to M7, supply pins on M7 | sign-off routing |
| SLVT at most 25% of cells | 5.5% | `make check-targets` |
| static IR drop at most 3% per rail | 1.49% VDD, 1.58% VSS | sign-off ir (macro powers from the limits, typical-only views: an estimate) |
| hold buffers under 8% of cell area | 2.32% (2,460 cells) | `make check-targets` |
| B0 headroom well under 4% of instances (R9) | 859 items, 1.62% | `make check-targets` |
| about 50,000 standard cells, counted at placement | 49,463 placed, 53,091 routed with the tree, repair and hold cells (40,276 synthesized); queue depth 38, chosen at 48,559 placed cells on an earlier RTL | `make cell-counts`; plan, Cells; [runs/depth.rst](runs/depth.rst) |
| one lookup per cycle sustained | 1.0 lookups per cycle | bench `test=workload` |
| directions within six cycles | 5 cycles | bench `test=workload` |
| testbench, coverage and mutants | 16 of 16 bench items pass (12 runs), 100% of lines and 99.0% of branches (203 of 205), 30 of 30 mutants and 19 of 20 control mutants caught | sign-off bench, coverage, mutants |
| equivalent to the RTL | proved against the synthesized netlist by the sign-off; 6 of 31,062 RTL compare points (`u_queue.occupancy[5:0]`) rest on random cycles there, and the project's equivalence job proves the routed netlist in full | sign-off equiv and rtl, `make equiv-final` |
| DRC and LVS | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | sign-off drc and lvs |
| power (no target; for the core's grid) | 82.4 mW at TT on the workload: 74.2 mW macros (an estimate on typical-only views and the limits' macro powers), 8.2 mW standard cells; leakage 1.6 mW | sign-off power |

The figures in the A0 and B0 tables are those of run rel16-r1, the clean-checkout run of commit 2716d77 recorded with `--record`, which laid A0 out anew from the mended RTL and made B0 on it. The block is flat, so its flat timing is the sign-off command's own. The register-file macros have typical-only Liberty, so every path, power and drop figure that runs through them is an estimate. ASAP7 has no antenna rules. The kit's DRC deck was run by the sign-off command on a sample of 46 of the 228 windows of the die.

The six occupancy bits are the STATUS register's count of the 38 allocation bits. The RTL adds them one at a time and synthesis builds a tree of adders, so the sign-off's proof finds no common inner points and leaves them to random cycles. The synthesis option that leaves out the rewrites hardest to prove gave the same six points, so the cause is the form of the count in the design, which is left as it is (H1 in the design review; the trial is described in tools/README.rst).

### B0

The B0 stepping tightens hold uncertainty to 10 ps and signal transition to 75 ps. It is an ECO script (`make b0`, flow/eco_b0.tcl) on the routed A0 database, with the clock tree, macros and placement frozen, and it is signed off as variant b0 of the same configuration (`signoff run signoff/bonito_bpu.toml -D variant=b0`).

| target (late change) | measured on B0 | source |
|---|---|---|
| hold at SS and FF with 10 ps uncertainty | +20.9 ps at SS, +5.3 ps at FF | sign-off slack |
| setup still closed | +47.5 ps at SS | sign-off slack |
| transition at most 75 ps | 70.8 ps worst | sign-off electrical |
| at most 4% of instances added or resized, 2% moved | 899 buffers added (1.69%), none resized or moved | sign-off goals and frozen |
| clock tree, macros and placement frozen | ports, logic, tree, placement, pins and outline unchanged | sign-off frozen |
| equivalent to the unchanged RTL | as A0: proved against the synthesized netlist; the same 6 RTL compare points rest on random cycles in the sign-off and are proved by `make equiv-final` | sign-off equiv and rtl |
| power | 82.4 mW at TT, as A0 within 0.1% | sign-off power |

The B0 limits reach the timing checks through the constraints' b0 variant (`BPU_VARIANT`). The locked limits bind the A0 figures, and a clock entry after a locked one does not bind, so the sign-off's own check of the constraints holds them to 5 ps and 100 ps. Most of the 899 buffers are hold margin: A0 already met both B0 limits but for three pins over 75 ps.

### C0

The C0 stepping adds the counter freeze, FREEZE at 0x008, and revision 0x02. It is a functional ECO (`make c0`, flow/c0.mk, flow/eco_c0.tcl) on B0's routed database: the RTL and bench changes are patches in eco/ that make applies to copies under build/c0-src, `flow/eco_patch.py` derives the functional patch from B0's routed netlist and the synthesized patched RTL, and the script places it in free sites of the frozen B0 layout. It is signed off with its own configuration and locked limits (`signoff run signoff/bonito_bpu_c0.toml`), which are B0's, and a frozen table against B0's routed layout. The plan (C0 stepping) gives the method, and the routed C0 is drawn in [doc/images/routed_c0.png](doc/images/routed_c0.png) with the nets that the ECO routed again in orange (`make routed-picture-c0`).

| target (C0 stepping) | measured on C0 | source |
|---|---|---|
| setup at SS with 32 ps uncertainty, hold at SS and FF with 10 ps | +46.2 ps setup at SS; hold +20.9 ps at SS, +4.7 ps at FF (func and shift) | sign-off slack |
| transition at most 75 ps, clock 60 ps | no violation, worst signal pin 73.7 ps (the D pin of `u_registers.event_lookup_q`, driven by a patch cell) | sign-off electrical and clocks |
| at most 0.5% of B0's 53,990 instances added, removed or resized, none moved | 56 added, 15 removed, 0 resized, 0 moved (0.13%); 148 nets routed again, on M1 to M7 | sign-off goals and frozen, `build/c0/wire_changes.rpt` |
| ports, pins, pin order, outline and clock tree unchanged but for the new sink | unchanged; the 15 removed cells and the FREEZE register are listed under `except` with their reasons | sign-off frozen |
| insertion at most 350 ps at every flop and macro clock pin, new flop included | 104.7 to 292.0 ps at SS on the routed layout | `make checks-c0` (check-clock) |
| SLVT at most 25%, hold buffers under 8% of cell area | 5.4%, 3.13% | `make checks-c0` (check-targets) |
| scan shift through all eight chains with C0's lengths | 8 of 8; chain 0 holds 1,227 flops and now inverts | `make checks-c0` (check-scan) |
| IR drop at most 3% | 1.49% VDD, 1.58% VSS | sign-off ir |
| patched bench with the freeze run, coverage and mutants | 16 of 16 bench items pass in 12 runs (the freeze run follows the registers run, since the sign-off allows twelve runs); 100% of lines, 99.0% of branches (208 of 210); 30 of 30 mutants and 19 of 20 control mutants caught | sign-off bench, coverage, mutants |
| routed netlist equal to the patched RTL | proved by the sign-off against the synthesized C0 netlist (6 RTL compare points on random cycles, as A0); the project's job proves it in two steps, because the equivalence tool asked directly ended without an answer | sign-off equiv and rtl, `make equiv-final` |
| power (no target) | 82.4 mW at TT on the workload, as B0 | sign-off power |

The figures are those of run rel16-r1, the clean-checkout run of commit 2716d77 recorded with `--record`, which made C0 anew on the relaid B0. Run c0-r1 ([runs/c0-r1.rst](runs/c0-r1.rst)) records the first C0. A copy of the RTL in which one counter freezes a cycle late fails the freeze run (`make check-c0-freeze-case`), the patch script fails with an endpoint left unpatched (`make check-c0-patch-case`), and the ECO stops on a patch over its budget (`make check-c0-case`).

### Speed grade 1066

The speed grade is the frozen RTL synthesized and laid out anew for `clk` at 1,066.67 MHz, in A0's outline and with A0's pins, at B0's hold uncertainty and transition limit (`make grade`, flow/grade.mk, settings in flow/settings/1066). Its layout starts from the synthesized netlist with the cells that have two inputs on one net replaced (`flow/untie.py`): 9,434 by a cell with one input a net and 980 with their extra pins tied to a constant, out of 10,997. It is signed off with its own configuration and locked limits (`signoff run signoff/bonito_bpu_1066.toml`). The plan (Speed grade 1066) gives the reading of A0's layout at the grade and the changes that closed it: synthesis at the grade's clock, SLVT clock gates for the enables that `rst_n` reaches, the prediction registers clocked 40 ps late for the flush path, and the scan enable's setup paths left untimed in the flow's own mode.

| target (grade's limits) | measured on the speed grade | source |
|---|---|---|
| core clock 1,066.67 MHz, setup at SS with 5% OCV and 32 ps uncertainty | +21.9 ps worst setup slack, func at SS (`flush_qid[1]` to `u_lookup.pred_qid[2]`) | sign-off slack |
| hold at SS and FF, 10 ps uncertainty | +21.7 ps at SS and +4.6 ps at FF, in func and shift alike | sign-off slack |
| register clock 200 MHz, scan shift 100 MHz | met: shift setup +4.55 ns | sign-off slack |
| signal transition at most 75 ps, clock 60 ps | no violation, worst pin 62.56 ps at SS (`_55808_/A`); clock pins at most 32.2 ps at TT | sign-off electrical and clocks |
| port budgets (fetch 378, outputs 422, retire and flush 528, `rst_n` 500 ps, register 2.0 ns), crossings at most 0.9 ns | held; port registers of `clk` within 41.6 ps of their mean against 46.9 ps | sign-off sdc and clocks |
| A0's outline, pins, pin order and M7 supply pins | unchanged against A0's routed layout; LEF equal to A0's | sign-off frozen, `make check-views` |
| die at most 20,920 µm² | 20,920 µm²; utilization 58.6% of the core (reported) | sign-off goals, `make check-targets` |
| insertion at most 350 ps at every flop and macro clock pin | 106.9 to 310.2 ps at SS with the sign-off's extraction (110.4 to 347.2 ps with placement wires) | `make check-clock` |
| macro clock pins at least 35 ps ahead at FF | 46.8 ps least (`u_loop3`) | `make check-macro-lead` (checks-1066) |
| SLVT at most 25% of cells | 7.6% | `make check-targets` |
| hold buffers under 8% of cell area | 3.34% (3,812 cells) | `make check-targets` |
| static IR drop at most 3% per rail, macro powers scaled by frequency | 1.69% VDD, 1.79% VSS (an estimate, as for A0) | sign-off ir |
| one lookup per cycle, directions within six cycles, A0's testbench | 1.0 lookups per cycle, 5 cycles; 16 of 16 bench items pass (12 runs) | bench |
| equivalent to the RTL | proved against its own synthesized netlist by the sign-off, with the same 6 RTL compare points on random cycles as A0; the routed netlist proved in full by the project's equivalence job | sign-off equiv and rtl, `make equiv-final` |
| DRC and LVS | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | sign-off drc and lvs |
| power (no target) | 93.9 mW at TT on the workload: 84.1 mW macros (estimate), 9.8 mW standard cells | sign-off power |

The figures are those of run g1066-r4, the grade laid out anew in the working build at commit d5ae72b and signed off with `--record` ([runs/g1066-r4.rst](runs/g1066-r4.rst)). Its views time the worst setup at SS at +22.67 ps against the sign-off's +21.90 ps, within the 3 ps that the view check allows; the grade of run rel16-r1, laid out from the synthesized netlist as it came, missed that check by 1.28 ps. Run g1066-r3 ([runs/g1066-r3.rst](runs/g1066-r3.rst)) records how the grade was first closed, and the reading of A0's layout at the grade is run g1066-r0. The routed grade is drawn in [doc/images/routed_1066.png](doc/images/routed_1066.png) (`make routed-picture-1066`). The grade has 67,000 cells (40,557 synthesized, and 1,010 tie cells from the replacement), more than A0's 53,091, because setup repair works against 129 ps less period. The late prediction registers use 41.6 ps of the 46.9 ps that the port registers may spread, so that lever is nearly spent.

### Portrait derivative

<img src="doc/images/routed_portrait.png" width="240" alt="routed layout of the portrait's base P0">

The portrait derivative is C0's function, synthesized from the patched RTL that C0's sign-off uses, laid out anew in a 113.616 x 183.6 µm die at B0's limits (plan, Portrait derivative). Its base P0 carries 69 clusters of spare cells (1,035 cells, 108.7 µm², magenta above) for metal-only steppings (plan, Spare cells). Its figures are those of run rel16-r1, the clean-checkout run of commit 2716d77 recorded with `--record`, which laid P0 out anew from the mended RTL. Run p0-r1 ([runs/p0-r1.rst](runs/p0-r1.rst)) records the first P0, which is drawn above (`make routed-picture-portrait`). It replaces release 1.4's portrait layout (run portrait-r3, without spares), which stays buildable from commit 036354a.

| target (portrait's limits) | measured on P0 | source |
|---|---|---|
| core clock 937.5 MHz, setup at SS with 5% OCV and 32 ps uncertainty | +28.8 ps worst setup slack, func at SS (`flush_qid[2]` to `u_lookup.pred_qid[2]`) | sign-off slack |
| hold at SS and FF, 10 ps uncertainty, both modes | +20.2 ps at SS and +4.9 ps at FF in func, +17.4 and +4.9 ps in shift | sign-off slack |
| signal transition at most 75 ps, clock 60 ps | no violation, worst signal pin 71.3 ps at SS; clock pins at most 31.1 ps at TT | sign-off electrical and clocks |
| port budgets (fetch 430, predictions 480, retire and flush 580, register 2.0 ns), crossings at most 1.0 ns | held; port registers of `clk` within 8.0 ps of their mean | sign-off sdc and clocks |
| die at most 20,920 µm², height over width 1.55 to 1.65 | 20,860 µm², 1.616 | sign-off goals, `make checks-portrait` |
| utilization 53% (the project's window 50 to 56%), spares counted, on the largest core that the grid allows under the cap | 54.6% of the 19,595 µm² core (0.55 point of it spares), which is the largest the grid allows; over the 53% goal (open item below) | `make checks-portrait` (utilization and core) |
| spare cells about 1.5% of the cell area on a grid of about 15 µm, each cell within about 15 µm of a cluster | 108.7 µm² (1.35%), 69 clusters on 7 x 12 tiles of 15.6 x 14.9 µm; 10.8 µm at most in the open rows, 30.6 µm in the pin channels (open item below) | `make check-spares` |
| pins on the specification's edges in A0's order, `clk` at mid north edge, supply pins on M7 | 200 signal pins on their edges, `clk` 1.0 µm from mid edge, M7 supply straps along the height | `make checks-portrait` (floorplan), sign-off routing |
| macros as planned, the history pair at least 37.6 µm under the core top | all twelve placed, oriented and channelled as planned; the history pair 37.632 µm under the top | `make checks-portrait` (floorplan) |
| insertion at most 350 ps at every flop and macro clock pin, spare flops included | 118.7 to 320.7 ps at SS with placement wires | `make check-clock` |
| macro clock pins at least 35 ps ahead at FF | 44.1 ps least (`u_lht0`), all twelve macros found | `make check-macro-lead` |
| SLVT at most 25% of cells, hold buffers under 8% of cell area | 4.8%, 4.16% (4,436 cells) | `make checks-portrait` |
| static IR drop at most 3% per rail | 1.49% VDD, 1.58% VSS (an estimate, as for A0) | sign-off ir |
| eight scan chains, `reg_clk` flops behind chain 7's lockup latch, spare flops on the chains | 8 chains of 1,235 flops (1,232 on chain 7) with 2 to 12 spare flops each, chains 0 to 6 inverting, shifted through in simulation | `make checks-portrait` (check-scan, check-spares) |
| C0's patched bench with the freeze run, coverage and mutants | 16 of 16 bench items pass in 12 runs, 1.0 lookups per cycle, 5 cycles; 100% of lines, 99.0% of branches (208 of 210); 30 of 30 mutants and 19 of 20 control mutants caught | sign-off bench, coverage, mutants |
| routed netlist equal to the patched RTL, unused spares in it | proved by the sign-off against C0's synthesized netlist (6 RTL compare points on random cycles, as A0); the project's job proves it in two steps (`make equiv-final` in run rel16-r1) | sign-off equiv and rtl, `make equiv-final` |
| DRC and LVS | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | sign-off drc and lvs |
| power (no target) | 82.5 mW at TT on the workload | sign-off power |

P0 has 56,817 cells with its spares, against 55,504 in release 1.4's portrait. The area that each stage added against release 1.4's portrait, the congestion read at global route and the worst paths by class are in the run record. Why release 1.3's portrait was larger is accounted for in [runs/portrait-account.rst](runs/portrait-account.rst), and the trials that led to release 1.4's settings are in [runs/portrait-t1.rst](runs/portrait-t1.rst).

### P1 metal stepping of the portrait

<img src="doc/images/routed_p1.png" width="240" alt="routed layout of P1 with the changed nets">

P1 (`bonito_bpu_portrait_p1`) is P0 with the early loop override: OVERRIDE at 0x009 (reset 1) lets a loop entry decide its slot from a confidence of 8, and ID reads revision 0x03 (interface specification, Early loop override). It is made by `make p1` on P0's routed database, by rewiring spare cells alone, and its nets are drawn in orange above (`make routed-picture-p1`). Its figures are those of run rel16-r1, the clean-checkout run of commit 2716d77 recorded with `--record`, which made P1 anew on the relaid P0 in three rounds. Run p1-r1 ([runs/p1-r1.rst](runs/p1-r1.rst)) records the first P1.

| target (P1's limits and plan) | measured on P1 | source |
|---|---|---|
| a metal-only change: no cell added, removed, resized or moved, fill included; clock tree, pins, pin order and outline kept | 0 changes to ports, clock tree, base layers, pins, pin order and outline | sign-off frozen |
| M6, M7 and the vias to them unchanged | 0 changes on M6, M7, V5 and V6; masks that differ from P0: M2, M3, M4, M5, V1, V2, V3, V4 | sign-off frozen (layers), `make mask-list-p1` |
| the change mapped onto spares, about 20 gates | 34 spare gates (8 NAND2, 9 NOR2, 9 INV, 5 AO21, 2 OA21, 1 OAI22), 18 spare BUFx4, 1 spare flop for OVERRIDE; 99 nets routed again on M2 to M5, 260 µm of P0's wire taken out and the total wire 990 µm longer than P0's | `make p1` (run rel16-r1), sign-off routing |
| core clock 937.5 MHz, setup at SS | +25.6 ps worst (flush to prediction, as P0); the new decide terms +484 to +523 ps, OVERRIDE's input +199.4 ps | sign-off slack |
| hold at SS and FF, 10 ps uncertainty, both modes | +20.2 / +4.9 ps in func, +17.4 / +4.9 ps in shift; the new logic at least +40.1 ps at FF without hold buffers | sign-off slack |
| signal transition at most 75 ps, clock 60 ps | worst signal pin 71.3 ps at SS (P0's worst pin, `rebuffer7628/A`); clock pins at most 31.1 ps at TT | sign-off electrical and clocks |
| insertion at most 350 ps, macro leads at least 35 ps at FF, hold buffers under 8%, SLVT at most 25% | 118.7 to 320.7 ps; 44.1 ps least; 4.16%; 4.8% | `make checks-p1` |
| eight scan chains, OVERRIDE's flop on its chain | 8 chains as P0's, traced and shifted through | `make checks-p1` (check-scan) |
| P1's bench: released runs at revision 0x03, entries at each confidence from 7 to 15 with OVERRIDE at 1 and 0, OVERRIDE's reset, read and write | 16 of 16 bench items pass in 12 runs (the override step after the loop run); 100% of lines, 99.1% of branches (211 of 213); 30 of 30 mutants and 19 of 20 control mutants caught; P1's RTL with the threshold left at 15 fails | sign-off bench, coverage, mutants; `make check-p1-threshold-case` |
| routed netlist equal to P1's patched RTL | proved by the sign-off, and by the project's job in two steps (`make equiv-final` in run rel16-r1) | sign-off equiv and rtl, `make equiv-final` |
| DRC, LVS, IR drop, power | clean; 1.49% VDD, 1.58% VSS; 82.68 mW at TT on the workload | sign-off drc, lvs, ir, power |

The change is written on P0's nets in `eco/p1_change.tcl`. The functional patch that the ECO tool computed from P1's synthesized netlist copied its cones, 34 cells that mapped onto 64 spare gates and needed 87 spare buffers in its layout, so the change was written from the RTL instead (plan, P1 stepping).

### RTL freeze

The RTL was first frozen at commit 4d4834d (queue depth 38). The second review of the plan (R13 to R18 in the design review) changed the flush port, the history bits behind a taken slot and the generation check of loop misses, and the RTL is frozen again at commit ff83c3c. A later RTL change needs a reason from a report, a review finding or a failing test, and is recorded in runs/. The loop training rule changed at commit c665092, for two bench steps that failed on the RTL before it (a loop with a taken body, and a loop that shares its row with a branch of random outcomes), recorded in [runs/rel16-r1.rst](runs/rel16-r1.rst).

### Open items and known weaknesses

`signoff/pending` lists every open sign-off item, and it is empty. Known weaknesses, none of which fails a check:

- One drawn control mutant survives: the correction condition of queue entry 16 held at 1. It acts only when the entry's clock runs without a write or a flush of that entry, which happens only in reset, and every entry is written when it is allocated, before it is read, so it cannot be seen at the ports. The sign-off command did not prove this, and the equivalence tool, asked to compare the mutated RTL's netlist with the RTL from reset, ended undecided after 38 minutes. A mutant on the forwarded history bits of the history table's wrapper would survive too, because a block with the writer's tag always takes its history from the queue. Two branches are not reached: one of the loop counters (a clock pulse that toggles the generation bit without writing the count, which training never makes) and the arm of the lookup for an entry whose trip count is one (`rtl/bpu_lookup.sv`, line 313).
- The sign-off's RTL comparison leaves six compare points to random cycles (above); only the project's own equivalence job proves them.
- Timing, power and IR drop through the macros rest on their typical-only views and are estimates. The DRC deck sampled 46 of the 228 windows.
- The handshake of the register port needs `rst_n` held for three cycles, both clocks running during `reg_rst_n` (one cycle is enough) and a core clock at least twice the register clock.
- The Liberty views leave the clock-to-output arcs without the 5% derate, which the core applies. The model writer leaves the carry-to-sum arc of a full adder out of the setup arcs; the view flow raises every setup table to the layout's own setup, and the view check holds the Liberty to at most 1 ps of optimism (integration notes, Hand-off views). The views of release 1.0 lacked this correction (up to 3.3 ps short at SS on `fetch_mask[2]`).
- The speed grade's hold at FF is +4.6 ps with the 10 ps uncertainty, on scan paths into the loop counters, and its worst setup is +21.9 ps. The flush path's late-capture lever is nearly spent (41.6 of 46.9 ps of port register spread); a faster grade needs the RTL change that the plan names (clearing the prediction on `flush_valid` alone).
- The equivalence tool, asked to compare a placed or routed netlist with the RTL directly, gave answers that changed with its thread count and between runs on the same inputs (exit 2, no relation between the registers found). Every placed and routed netlist is now proved in two steps, the synthesized netlist against the RTL guided by the synthesis stages and the placed or routed netlist against the synthesized one, at four threads in CI and the release alike, and each proof gave the same answer in three runs (runs equiv-r1 to equiv-r3 in [runs/release-1.3.rst](runs/release-1.3.rst)). The direct comparison is no longer run, and why its search fails was not found.
- CI aims at 20 minutes. With its targets side by side it took 9 min 43 s alone on the machine, on a clean clone of commit f14ad72 with an empty environment (run ci-r4), 9 min 44 s on a clean clone of commit 036354a beside the release-1.4 run at eight threads (run ci-r5), and 13 min 39 s on a clean clone of commit 3916e6e while other runs used about five of the 15 cores (run ci-r3), against 32 minutes one target after the other (run ci-r1). C0's bench, coverage and mutants set its length, and they slow down first when the machine is busy (runs/release-1.3.rst, CI).
- `make signoff`, `make c0`, `make views` and `make equiv-final` begin with `make prerequisites`, which installs a missing python-sat with pip and otherwise stops within seconds on a missing tool, platform or module. It checks that each command is on `PATH`, not its version, and it checks the interpreter that `PYTHON` names (`python3` by default), which must be the `python3` that the recipes call. On a `python3` whose packages the system manages, pip refuses to install python-sat and the check stops with its message: a first try of release 1.4's command with `PATH` cut down to the system's folders stopped so within a second (runs/release-1.4.rst). Install python-sat for that `python3` first, or put a `python3` that takes pip packages first on `PATH`.
- The sign-off allows twelve bench runs, so C0's freeze test runs after the registers test in one run (`+test=registers +then=freeze`), not as a run of its own.
- C0's FREEZE register is stitched into chain 0, which then holds 1,227 flops and delivers the complement of the bits shifted in, unlike chain 0 of A0 and B0. Test patterns must be generated for C0's own chains (integration notes, C0 stepping).
- The portrait's base P0 fills 54.6% of its core with its spares (0.55 point), inside the project's 50 to 56% window but over the specification's 53%; release 1.4's portrait without spares filled 53.8%. The attempts beyond release 1.4's settings (the full limit after the tree, placement repairing to 150 ps, global placement keeping only its second repair pass, a lower price of period in placement, and power and area recovery on the routed layout, which changed no cell) gained at most 0.1 point or broke setup after the tree ([runs/portrait-t1.rst](runs/portrait-t1.rst)). What remains over 53% is, in P0, the transition repair that the 75 ps limit needs (766.4 µm² in global placement, 129.0 µm² after the tree and 4.1 µm² on global routes), hold repair at 10 ps of uncertainty (328.2 µm², against 313 µm² in release 1.4's portrait; the difference was not traced to its paths) and the tree with the macro clock buffers (214.2 µm²), by the area account of P0 (`make area-account ACCOUNT_FLOW=build/portrait`).
- No spare cluster stands in the macros' pin channels, as the plan's grid sets, so 4,170 cells in the channels (the macro input buffers and the `fetch_*` port buffers between the north pattern pairs among them) lie up to 30.6 µm from a cluster, where the open rows have 10.8 µm. A fix there needs the longer wire or a spare buffer.
- P0's chains hold an odd number of flops, so chains 0 to 6 deliver the complement of the bits shifted in; test patterns must be generated for P0's own chains.
- The sign-off's timer leaves out the delay of inputs of one cell that switch together, which the view session's timer adds. On release 1.4's portrait this put the views 2.92 ps under the sign-off's worst setup at SS, within the 3 ps tolerance: on the AO332x1 cell `_43998_` (B2 and B3 on one net) both timers take the same worst arc, and the view session adds 3.95 ps. A simulation of the cell put the real effect at +2.8 to +3.0 ps on that rise at SS and -3.9 to -5.2 ps on the fall, so the sign-off is about 2 ps optimistic for setup and a few ps for hold on such paths, and the views are the nearer (run views-t2 in [runs/p1-r1.rst](runs/p1-r1.rst)). Synthesis maps about a quarter of the cells so. The speed grade, whose views of run rel16-r1 came 4.28 ps under its sign-off's worst setup at SS and failed the view check, is laid out from a netlist with such cells replaced, and 1,277 of its routed cells still have two inputs on one net (the 583 cells with no equal cell and the tied cells' groups that no constant serves, among them `_43755_` on its worst setup path, entered at another input). A0, B0, C0, P0 and P1 keep such cells (11,045 in A0's routed netlist, 10,859 in the portrait's), since B0, C0 and P1 are made by scripts on the named cells of A0 and P0; their views passed the check in run rel16-r1, P0's within 2.57 ps at SS. A layout of theirs whose worst path carried a larger such term would fail the view check.
- The portrait's worst setup path is flush to prediction (+28.8 ps on P0; +44.5 ps in release 1.4's portrait, 35 ps less than in release 1.3's), since setup repair after the tree changes only the cells of failing paths and no longer sizes up paths that meet.
- The flow's layout mode of the speed grade and the portrait leaves the scan enable's setup paths into the `reg_clk` flops untimed, since they missed the crossing bound at the functional clocks there; the sign-off's shift mode times the scan enable into every flop and clock gate at its 3 ns budget. The portrait's layout mode also times hold between the two clocks.
- The pin placer places A0's pins by the netlist, so a change to A0's synthesis would move them; the grade copies A0's pins from A0's floorplan and the sign-off's frozen check holds them. Run g1066-r2 was made while A0's netlist was briefly changed and copied 103 moved pins (placing 56,131 cells against 61,014 with the released pins); the grade of run g1066-r4 has the pins of the A0 made at the same commit (0 changes in the frozen check).
- P1's change is written by hand on P0's nets; the proofs of the routed netlist against P1's RTL and P1's bench check it. The functional patch that the ECO tool computes copies the synthesized cones and came to about three times the spare gates.
- A tap from a spare cluster 5 to 15 µm away does not fit under the 75 ps limit on many of P0's nets, so P1 split six of P0's nets, which stood at 41 to 64 ps, behind spare buffers in its later rounds (three in all), and three of the four BUFx4 of the two clusters next to the register block are now used (18 of 138 BUFx4 in all). A later stepping that touches the register block has one spare buffer left in those two clusters.
- The mended RTL moved the pins against release 1.5, since the pin placer places them by the netlist: 182 of A0's 200 pins (the `fetch_*` pins by up to 21.0 µm along the north edge), which B0, C0 and the grade share, and 109 of P0's (the retirement, flush and register pins by up to 17.7 µm along the south and west edges), which P1 shares. Each pin stays on its edge and in its order, and the frozen checks hold B0, C0 and the grade to A0's pins and P1 to P0's. The core must take the new LEFs (integration notes); holding the pins at release 1.5's places would need a pin list committed with the floorplan, which was not made. The moves were read from the floorplans of release 1.5's commit 3b87d9d rebuilt for the comparison.
- A0's worst setup fell from +84.5 ps in release 1.5 to +47.5 ps (the event counter's carry into `u_registers.lookups[31]`, then flush to prediction at +58.4 ps), and P0's from +45.0 to +28.8 ps; the cause was not traced. Every layout meets setup with at least +25.6 ps (P1).
- P1's change names P0's nets as synthesis and placement named them, so a P0 synthesized anew needs them read again. For run rel16-r1 the decode terms, the held write strobe, the pending flag and the reset branch were found by their function over the register flops, by simulating P0's netlist with a script that is not part of the project; the proofs of the routed P1 and P1's bench check the result.
- Under the mended training rule a branch of random outcomes can hold its loop row a while longer when it repeats a trip count by chance, so a loop that shares the row is learned later: over 100 seeds of the bench's shared-row step, from cycle 3,514 at the median to 12,258 at most. Once learned, the loop kept its row on every seed.
- Where the changed nets pass held nets with a non-default rule (the clock trunk), the router keeps only the default spacing to them, since a special net carries no rule. The sign-off's routing check holds such nets to the LEF's spacing and passed.

## Release 1.6

Release 1.6 is commit c667d2b. From a clean clone beside the lock, with an empty `HOME`, `make signoff SIGNOFF_FLAGS=--release THREADS=8` rebuilt the six layouts, made B0, C0 and P1 by their ECOs, signed the six off with the lock compared, ran the project's own checks, built and checked the views, proved the six routed netlists and wrote P1's mask list, and ended with exit 0 after 82 minutes ([runs/release-1.6.rst](runs/release-1.6.rst)). No figure moved against runs/signoff.csv.

| layout | verdict | view check | routed DEF | run |
|---|---|---|---|---|
| A0 | SIGNOFF PASS bonito_bpu-a0 (29 passed) | worst setup within 0.12 ps at SS | run rel16-r1's, byte for byte | release-1.6 |
| B0 | SIGNOFF PASS bonito_bpu-b0 (30 passed) | within 0.12 ps; LEF A0's | run rel16-r1's | release-1.6 |
| C0 | SIGNOFF PASS bonito_bpu_c0 (30 passed) | within 0.11 ps; LEF A0's | run rel16-r1's | release-1.6 |
| speed grade 1066 | SIGNOFF PASS bonito_bpu_1066 (30 passed) | within 0.77 ps; LEF A0's | run g1066-r4's | release-1.6 |
| P0, the portrait's base | SIGNOFF PASS bonito_bpu_portrait (29 passed) | within 2.57 ps | run rel16-r1's | release-1.6 |
| P1, metal stepping of P0 | SIGNOFF PASS bonito_bpu_portrait_p1 (30 passed, frozen with M6, M7, V5, V6) | within 0.63 ps; LEF P0's | made again in three rounds, with rel16-r1's figures | release-1.6 |

Closed: every check of the sign-off command for the six layouts, P1's frozen table, the project's own checks with their bad inputs, the view check of each layout, and the equivalence of the six routed netlists. Open: nothing in `signoff/pending`; P0 fills 54.6% of its core against the specification's 53% (0.55 point of it spares); the pins moved against release 1.5; and the weaknesses listed above stand. Changed against release 1.5: every layout and view (the mended loop training rule and the scan enable's timing in shift), and the speed grade's layout from a netlist with its joined-input cells replaced. No ECO script or patch was set aside: B0, C0 and P1 are still made by theirs.

## Release 1.5

Release 1.5 is commit 3b87d9d. Its six layouts are superseded by those of release 1.6, and stay buildable from that commit. From a clean clone beside the lock, with an empty `HOME`, `make signoff SIGNOFF_FLAGS=--release THREADS=8` rebuilt the six layouts, made P1 on P0's routed database in metal alone, signed them off with the lock compared, ran the project's own checks, built and checked the views, proved the six routed netlists and wrote P1's mask list, and ended with exit 0 after 156 minutes ([runs/release-1.5.rst](runs/release-1.5.rst)). No figure moved against runs/signoff.csv.

| layout | verdict | view check | routed DEF | run |
|---|---|---|---|---|
| A0 | SIGNOFF PASS bonito_bpu-a0 (29 passed) | worst setup within 0.19 ps at SS | release 1.4's, byte for byte | release-1.5 |
| B0 | SIGNOFF PASS bonito_bpu-b0 (30 passed) | within 1.18 ps; LEF A0's | release 1.4's | release-1.5 |
| C0 | SIGNOFF PASS bonito_bpu_c0 (30 passed) | within 0.68 ps; LEF A0's | release 1.4's | release-1.5 |
| speed grade 1066 | SIGNOFF PASS bonito_bpu_1066 (30 passed) | within 0.18 ps; LEF A0's | release 1.4's | release-1.5 |
| P0, the portrait's base | SIGNOFF PASS bonito_bpu_portrait (29 passed) | within 0.67 ps; LEF release 1.4's portrait's | run p0-r1's | release-1.5 |
| P1, metal stepping of P0 | SIGNOFF PASS bonito_bpu_portrait_p1 (30 passed, frozen with M6, M7, V5, V6) | within 0.43 ps; LEF P0's | run p1-r1's | release-1.5 |

Closed: every check of the sign-off command for the six layouts, P1's frozen table (no change to P0's cells, places, fill, clock tree, pins, outline, M6, M7 and their vias), the project's own checks with their bad inputs, the view check, and the equivalence of the six routed netlists. Open: nothing in `signoff/pending`; P0 fills 54.6% of its core against the specification's 53% (0.55 point of it spares); P1's change was written by hand on P0's nets; and the weaknesses listed above stand. Changed against release 1.4: the portrait's layout (now P0, with spare cells) and its views but the LEF, and the new P1 with its views and mask list; release 1.4's portrait is superseded and stays buildable from commit 036354a.

## Release 1.4

Release 1.4 is commit 036354a. From a clean clone beside the lock, with an empty `HOME`, on a machine without python-sat, `make signoff SIGNOFF_FLAGS=--release THREADS=8` checked its prerequisites and installed python-sat, rebuilt the five layouts, signed them off with the lock compared, ran the project's own checks, built and checked the views and proved the five routed netlists, and ended with exit 0 after 128 minutes ([runs/release-1.4.rst](runs/release-1.4.rst)). No figure moved against runs/signoff.csv. A0, B0, the grade and C0 are release 1.3's layouts: their routed DEFs are byte for byte those of a clean build of release 1.3's commit dd79eb7 on the same machine. The portrait is laid out anew (run portrait-r3).

| layout | verdict | view check | views | run, commit |
|---|---|---|---|---|
| A0 | SIGNOFF PASS bonito_bpu-a0 (29 passed, release bars) | 0 checks failed; worst setup within 0.19 ps of the sign-off at SS | `build/views/a0` | release-1.4, 036354a |
| B0 | SIGNOFF PASS bonito_bpu-b0 (30 passed, release bars) | 0 checks failed; worst setup within 1.18 ps at SS; LEF equal to A0's | `build/views/b0` | release-1.4, 036354a |
| C0 | SIGNOFF PASS bonito_bpu_c0 (30 passed, release bars) | 0 checks failed; worst setup within 0.68 ps at SS; LEF equal to A0's | `build/views/c0` | release-1.4, 036354a |
| speed grade 1066 | SIGNOFF PASS bonito_bpu_1066 (30 passed, release bars) | 0 checks failed; worst setup within 0.18 ps at SS; LEF equal to A0's | `build/views/1066` | release-1.4, 036354a |
| portrait derivative | SIGNOFF PASS bonito_bpu_portrait (29 passed, release bars) | 0 checks failed; worst setup within 2.92 ps at SS (traced to one cell arc, above); LEF of its own, held to its routed layout | `build/views/portrait` | release-1.4, 036354a |

Closed: every check of the sign-off command for the five layouts, the project's own checks with their bad inputs, among them the macro clock lead of at least 35 ps at FF on every layout (least 43.7 ps, on the grade) and the portrait's utilization held to the 50 to 56% window and to the largest core on the grid, the view check, and the equivalence of the five routed netlists. The portrait fills 53.8% of its core, against 57.2% in release 1.3, with 55,504 cells against 60,382; its setup slack is +44.5 ps, its hold +5.2 ps at FF, and its worst signal transition 70.6 ps of 75. Open: nothing in `signoff/pending`; the portrait misses the specification's 53% by 0.8 point after the attempts recorded in [runs/portrait-t1.rst](runs/portrait-t1.rst) (what remains is transition repair at 75 ps, hold repair at 10 ps and the tree), and the weaknesses listed above stand. Changed against release 1.3: the portrait's layout and every one of its views but the LEF (its Liberty, netlist, SDC, SPEF and GDS come from the new layout; integration notes, Portrait derivative); the other four layouts are byte for byte release 1.3's, and their views are written from them by view scripts unchanged since release 1.3 (the view files themselves were not compared with release 1.3's, which are not on this machine). Release 1.3's portrait is superseded and stays buildable from commit dd79eb7.

## Release 1.3

Release 1.3 is commit dd79eb7. From a clean clone beside the lock, with an empty `HOME`, `make signoff SIGNOFF_FLAGS=--release THREADS=8` checked its prerequisites, rebuilt the five layouts, signed them off with the lock compared, ran the project's own checks, built and checked the views and proved the five routed netlists, and ended with exit 0 after 163 minutes ([runs/release-1.3.rst](runs/release-1.3.rst)). No figure moved against runs/signoff.csv.

| layout | verdict | view check | views | run, commit |
|---|---|---|---|---|
| A0 | SIGNOFF PASS bonito_bpu-a0 (29 passed, release bars) | 0 checks failed; worst setup within 0.19 ps of the sign-off at SS | `build/views/a0` | release-1.3, dd79eb7 |
| B0 | SIGNOFF PASS bonito_bpu-b0 (30 passed, release bars) | 0 checks failed; worst setup within 1.18 ps at SS; LEF equal to A0's | `build/views/b0` | release-1.3, dd79eb7 |
| C0 | SIGNOFF PASS bonito_bpu_c0 (30 passed, release bars) | 0 checks failed; worst setup within 0.68 ps at SS; LEF equal to A0's | `build/views/c0` | release-1.3, dd79eb7 |
| speed grade 1066 | SIGNOFF PASS bonito_bpu_1066 (30 passed, release bars) | 0 checks failed; worst setup within 0.18 ps at SS; LEF equal to A0's | `build/views/1066` | release-1.3, dd79eb7 |
| portrait derivative | SIGNOFF PASS bonito_bpu_portrait (29 passed, release bars) | 0 checks failed; worst setup within 0.23 ps at SS; LEF of its own, held to its routed layout | `build/views/portrait` | release-1.3, dd79eb7 |

Closed: every check of the sign-off command for the five layouts, the project's own checks with their bad inputs, the view check, and the equivalence of the five routed netlists, each proved in two steps at four threads; the same proofs gave the same answer in three runs each. Open: nothing in `signoff/pending`; the weaknesses listed above stand, among them the portrait's utilization of 57.2% against the 53% that its outline was sized for, the surviving control mutant, the six compare points that only the own equivalence job proves, and the estimates that rest on the macros' typical-only views. Commits after dd79eb7 add records, documents and the portrait's congestion map, and change no layout, view or check.

## Release 1.2

Release 1.2 is commit b78ffc8. The four layouts ended in SIGNOFF PASS under `signoff run --release`, with the lock compared, on layouts rebuilt from a clean checkout, and their views passed `make check-views` ([runs/release-1.2.rst](runs/release-1.2.rst)). The run took 121 minutes at eight threads. Its equivalence job did not repeat. Its record shows the four routed netlists proved, but the same command, tried later from a clean checkout of b78ffc8, ended INCONCLUSIVE on the grade's routed netlist, and `make equiv-final` run again on that build ended INCONCLUSIVE on A0's, which it had proved 17 minutes before; A0's placed netlist was also left undecided at seven threads. The same release command on a machine without python-sat stopped at C0's patch after 75 minutes. Release 1.3 proves every netlist in two steps at a fixed thread count and checks the prerequisites first.

| layout | verdict | view check | views | run, commit |
|---|---|---|---|---|
| A0 | SIGNOFF PASS bonito_bpu-a0 (29 passed, release bars) | 0 checks failed; worst setup within 0.19 ps of the sign-off at SS; Liberty at most 0.01 ps optimistic in both modes | `build/views/a0` | release-1.2, b78ffc8 |
| B0 | SIGNOFF PASS bonito_bpu-b0 (30 passed, release bars) | 0 checks failed; worst setup within 1.18 ps at SS; LEF equal to A0's | `build/views/b0` | release-1.2, b78ffc8 |
| C0 | SIGNOFF PASS bonito_bpu_c0 (30 passed, release bars) | 0 checks failed; worst setup within 0.68 ps at SS; LEF equal to A0's | `build/views/c0` | release-1.2, b78ffc8 |
| speed grade 1066 | SIGNOFF PASS bonito_bpu_1066 (30 passed, release bars) | 0 checks failed; worst setup within 0.18 ps at SS; LEF equal to A0's | `build/views/1066` | release-1.2, b78ffc8 |

Closed: every check of the sign-off command for the four layouts, the project's own checks on A0, the grade and C0, the view check with the one-sided Liberty comparison in functional mode at SS, TT and FF and in shift mode at SS and FF, and the equivalence of the four routed netlists (C0 in two steps). Open: nothing in `signoff/pending`; the weaknesses listed above stand. Changed against release 1.1: the C0 stepping and its views are new, every layout has a shift-mode Liberty at SS and FF, and the LEF blocks each layer in use over the whole die, so that A0, B0, C0 and the grade share one LEF file. The functional Liberty files of A0, B0 and the grade are unchanged byte for byte.

## Release 1.1

Release 1.1 is commit 26ad494. The three layouts ended in SIGNOFF PASS under `signoff run --release`, with the lock compared, on layouts rebuilt from a clean checkout, and their views passed `make check-views` ([runs/release-1.1.rst](runs/release-1.1.rst)). The run took 58 minutes at eight threads.

| layout | verdict | view check | views | run, commit |
|---|---|---|---|---|
| A0 | SIGNOFF PASS bonito_bpu-a0 (29 passed, release bars) | 0 checks failed; worst setup within 0.19 ps of the sign-off at SS; Liberty at most 1 ps optimistic at SS, TT and FF | `build/views/a0` | release-1.1, 26ad494 |
| B0 | SIGNOFF PASS bonito_bpu-b0 (30 passed, release bars) | 0 checks failed; worst setup within 1.18 ps at SS; LEF equal to A0's | `build/views/b0` | release-1.1, 26ad494 |
| speed grade 1066 | SIGNOFF PASS bonito_bpu_1066 (30 passed, release bars) | 0 checks failed; worst setup within 0.18 ps at SS; LEF equal to A0's | `build/views/1066` | release-1.1, 26ad494 |

Closed: every check of the sign-off command for the three layouts, the project's own checks on A0 and on the grade, the view check with the one-sided Liberty comparison at SS, TT and FF, and the equivalence of the three routed netlists. Open: nothing in `signoff/pending`; the weaknesses listed above stand. Changed against release 1.0: the Liberty views of A0 and B0, whose input setup tables are raised to the layouts' own setup (by up to 3.3 ps at SS on `fetch_mask[2]`); the other A0 and B0 views are the same but for the dates stamped into the SPEF and GDS.

## Release 1.0

Release 1.0 is commit ee0615d. Both revisions ended in SIGNOFF PASS under `signoff run --release`, with the lock compared, on layouts rebuilt from a clean checkout, and their views passed `make check-views` ([runs/release-1.0.rst](runs/release-1.0.rst)).

| revision | verdict | view check | views | run, commit |
|---|---|---|---|---|
| A0 | SIGNOFF PASS bonito_bpu-a0 (29 passed, release bars) | 0 checks failed; worst setup within 0.19 ps of the sign-off at SS | `build/views/a0` | release-1.0, ee0615d |
| B0 | SIGNOFF PASS bonito_bpu-b0 (30 passed, release bars) | 0 checks failed; worst setup within 1.18 ps of the sign-off at SS | `build/views/b0` | release-1.0, ee0615d |

Closed: every check of the sign-off command for both revisions, the project's own checks (scan shift through all eight chains, four-state reset, clock insertion, outline, utilization, SLVT, hold buffers and B0 headroom), the view check and the equivalence of both routed netlists. Open: nothing in `signoff/pending`; the weaknesses listed above stand, among them the surviving mutant, the six compare points that only the own equivalence job proves, and the estimates that rest on the macros' typical-only views.

The views of each revision are built by make from a clean clone with the installed tools alone:

    make signoff THREADS=8                       # the four layouts, their sign-off, own checks, views and view check
    make views                                   # the views again, once the sign-off runs have written their parasitics
    make check-views                             # the views against the layouts and the sign-off reports

`make views` writes the GDS, LEF, netlist, the SDC of `func` and `shift`, Liberty and SPEF at SS, TT and FF, and the shift-mode Liberty at SS and FF for each layout; the integration notes list the files and what they leave out.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the implementation plan: pipeline, memories, clocking, floorplan, budgets and margins |
| [doc/interface.rst](doc/interface.rst) | every port and register, cycle by cycle |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the run that covers each |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, budgets and resets for the core |
| [runs/runs.rst](runs/runs.rst) | the runs table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, KLayout, Verilator, GNU patch, the Python package python-sat (for the C0 patch) and the sign-off command `signoff`, which judges every result. `make prerequisites` checks all of these and installs python-sat with pip where it is missing, and `make check-prerequisites-case` shows it failing on a `PATH` without the equivalence tool, an interpreter without python-sat or pip, and a missing platform. Only `SIGNOFF PASS` from `signoff run signoff/bonito_bpu.toml` (A0, and B0 with `-D variant=b0`), from `signoff run signoff/bonito_bpu_c0.toml` (C0), from `signoff run signoff/bonito_bpu_1066.toml` (the speed grade) from `signoff run signoff/bonito_bpu_portrait.toml` (the portrait's base P0) and from `signoff run signoff/bonito_bpu_portrait_p1.toml` (its stepping P1) is a sign-off.

`build/` holds every generated file and can be a link to a cache folder. The test command, which CI runs on a clean checkout, is

    make -j8 test THREADS=4 TEST_JOBS=5

It runs, side by side, the bench, coverage and mutants through the sign-off command, the same for C0 and for P1 on their patched RTL and bench, synthesis and the flow through placement, equivalence of the placed netlist with the RTL in two steps with both self-tests, the floorplan and scan check with its bad input, and the early sign-off run on the placed DEF. The speed grade stays in CI: it is synthesized beside A0, placed once A0's floorplan has placed the pins that it copies, and given its own early sign-off run. The portrait's layouts are not in CI, because at its busiest CI already asks for more threads than the machine's 15 cores; `make signoff` lays them out and signs them off. With P1's bench added, CI took 10 min 8 s on a clean clone of commit e7061c7 with an empty environment, beside a release run (run ci-r6). With the longer loop run of the mended bench, it took 8 min 4 s on a clean clone of commit 2b3c7a0 with an empty environment, beside a sign-off run (run ci-r8 in [runs/rel16-r1.rst](runs/rel16-r1.rst)), and 6 min 21 s on a clean clone of commit c667d2b beside the release-1.6 run (run ci-r9 in [runs/release-1.6.rst](runs/release-1.6.rst)). `THREADS` sets the threads of each synthesis and layout step and `TEST_JOBS` the cores of each bench run, while the equivalence tool always takes the four threads that tools/README.rst gives. `make checks` runs the project's own scripts for the targets that the sign-off command does not measure, each beside a bad input that must fail it. `make signoff` checks its prerequisites, rebuilds the block from the RTL to GDS, makes the B0 ECO, lays out the speed grade, makes the C0 ECO from the patched RTL, lays out the portrait's base P0 from C0's synthesized netlist and makes P1 on it in metal alone (`make p1`), runs the whole sign-off of the six layouts, then `make checks`, `make checks-1066`, `make checks-c0`, `make checks-portrait` (with the spare check) and `make checks-p1`, builds and checks the views (`make check-views`), proves the routed netlists equal to their RTL, each in two steps (`make equiv-final`, which covers P0 and P1 too), and writes P1's mask list (`make mask-list-p1`). `SIGNOFF_FLAGS=--release` runs the sign-off at the release bars. It runs outside CI, and the record of each release gives its time.
