# Bonito-BPU

Bonito-BPU is the local-history and loop direction predictor of one performance core. Each cycle it takes one 32-byte fetch block, looks up the local history of up to four conditional branches and their pattern and loop tables, and presents their directions five cycles later, ahead of the fetch unit's own predictor. Retirement trains it in order, the branch unit repairs it by queue ID after every redirect of the fetch path, and a register port on its own 200 MHz clock gives control, status and event counts. The block is implemented flat as `bonito_bpu` in ASAP7 at 937.5 MHz, with twelve register-file macros.

![placed layout](doc/images/placed.png)

The picture shows the placed design: register-file macros in brown, scan flops in blue, logic in grey, buffers in green and clock gates in yellow.

## Status

Run a0-r9 is signed off: `signoff run signoff/bonito_bpu.toml` ended in SIGNOFF PASS for `bonito_bpu-a0`, on the RTL of commit ff83c3c (the fixes of the second review, R13 to R18) and the flow of commit 5f522a4, unchanged since. Its figures are in [runs/signoff.csv](runs/signoff.csv) and [runs/a0-r9.rst](runs/a0-r9.rst). B0 is reported below. The RTL is frozen (see below).

| target (specification) | measured on A0 | source |
|---|---|---|
| core clock 937.5 MHz, setup at SS with 5% OCV and 32 ps uncertainty | +84.5 ps worst setup slack, func at SS | sign-off, a0-r9 |
| hold at SS and FF, 5 ps uncertainty | +15.7 ps at SS, +5.2 ps at FF (func and shift) | sign-off, a0-r9 |
| register clock 200 MHz, scan shift 100 MHz | met: reg_clk paths and shift setup +4.56 ns | sign-off, a0-r9 |
| signal transition at most 100 ps, clock 60 ps | no violation, worst signal pin 76.2 ps; clock pins at most 43 ps | sign-off electrical and clocks, a0-r9 |
| insertion at most 350 ps at every flop and macro clock pin | 108.6 to 315.6 ps at SS, skew at the flops 26 ps | `make check-clock`, a0-r9 |
| macro clock pins at least 35 ps ahead at FF (R9) | 45.4 ps least | final stage report, a0-r9 |
| port budgets (fetch 430, predictions 480, retire and flush 580, register 2.0 ns) | held | sign-off sdc and clocks, a0-r9 |
| outline about 1.6:1 | die 182.74 x 114.48 um (20,920 um2), 1.596:1 | `make check-targets`, a0-r9 |
| utilization 53% (cells and macros over core) | 53.7% of the 19,654 um2 core | `make check-targets`, a0-r9 |
| layers M1 to M7 | signals M2 to M7, supply pins on M7 | sign-off routing, a0-r9 |
| SLVT at most 25% of cells | 6.3% | `make check-targets`, a0-r9 |
| static IR drop at most 3% per rail | 1.49% VDD, 1.58% VSS | sign-off ir, a0-r9 (macro powers 1.2 and 0.8 mW added, typical-only views: an estimate) |
| hold buffers under 8% of cell area | 2.82% (2,914 cells) | `make check-targets`, a0-r9 |
| B0 headroom well under 4% of instances (R9) | 825 items, 1.48% | `make check-targets`, a0-r9 |
| about 50,000 standard cells | 55,824 placed cells (40,172 synthesized), queue depth 38 | sign-off placement, a0-r9; [runs/depth.rst](runs/depth.rst) |
| one lookup per cycle sustained | 1.0 lookups per cycle | bench `test=workload` |
| directions within six cycles | 5 cycles | bench `test=workload` |
| testbench, coverage and mutants | 12 runs pass, 100% of lines and 99.5% of branches, 30 of 30 mutants and 19 of 20 control mutants caught | sign-off bench, coverage, mutants |
| DRC and LVS | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | sign-off, a0-r9 |

The block is flat, so its flat timing is the sign-off command's own. The register-file macros have typical-only Liberty, so every path, power and drop figure that runs through them is an estimate. ASAP7 has no antenna rules. The kit's DRC deck was run by the sign-off command on a sample of 46 of the 228 windows of the die. The routed layout (run a0-r9):

![routed layout](doc/images/routed.png)

### B0

The B0 stepping tightens hold uncertainty to 10 ps and signal transition to 75 ps. It is an ECO script (`make b0`, flow/eco_b0.tcl) on the routed A0 database of run a0-r9, with the clock tree, macros and placement frozen, and it is signed off as variant b0 of the same configuration (`signoff run signoff/bonito_bpu.toml -D variant=b0`). Run b0-r3 ended in SIGNOFF PASS for `bonito_bpu-b0`, with the flow of commit ec1185f ([runs/b0-r3.rst](runs/b0-r3.rst)).

| target (late change) | measured on B0 | source |
|---|---|---|
| hold at SS and FF with 10 ps uncertainty | +15.9 ps at SS, +5.1 ps at FF | sign-off, b0-r3 |
| setup still closed | +85.1 ps at SS | sign-off, b0-r3 |
| transition at most 75 ps | 67.7 ps worst | sign-off electrical, b0-r3 |
| at most 4% of instances added or resized, 2% moved | 934 buffers added (1.67%), none resized or moved | sign-off goals and frozen, b0-r3 |
| clock tree, macros and placement frozen | ports, logic, tree, placement, pins and outline unchanged | sign-off frozen, b0-r3 |
| equivalent to the unchanged RTL | proved against the synthesized netlist; 6 of 31,062 RTL compare points rest on random cycles | sign-off equiv and rtl, b0-r3 |

The B0 limits reach the timing checks through the constraints' b0 variant (`BPU_VARIANT`). The locked limits bind the A0 figures, and a clock entry after a locked one does not bind, so the sign-off's own check of the constraints holds them to 5 ps and 100 ps. Most of the 934 buffers are hold margin: A0 already met both B0 limits but for three nets just over 75 ps.

### RTL freeze

The RTL was first frozen at commit 4d4834d (queue depth 38). The second review of the plan (R13 to R18 in the design review) changed the flush port, the history bits behind a taken slot and the generation check of loop misses, and the RTL is frozen again at commit ff83c3c. A later RTL change needs a reason from a report, a review finding or a failing test, and is recorded in runs/.

### Open items and known weaknesses

`signoff/pending` lists every open sign-off item; it is empty for A0. Known weaknesses, none of which fails a check:

- One drawn control mutant survives: the correction condition of queue entry 16 held at 1. It acts only when the entry's clock runs without a write or a flush of that entry, which happens only in reset, and every entry is written when it is allocated, before it is read, so it cannot be seen at the ports. The sign-off command did not prove this. A mutant on the forwarded history bits of the history table's wrapper would survive too, because a block with the writer's tag always takes its history from the queue. One branch of the loop counters is not reached (a clock pulse that toggles the generation bit without writing the count, which training never makes).
- The handshake of the register port needs `rst_n` held for three cycles, both clocks running during `reg_rst_n` (one cycle is enough) and a core clock at least twice the register clock.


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

The project needs the installed synthesis, layout, simulation and equivalence tools named in tools/README.rst, the ASAP7 platform under `$FLOW_HOME`, KLayout, Verilator and the sign-off command `signoff`, which judges every result. Only `SIGNOFF PASS` from `signoff run signoff/bonito_bpu.toml` is a sign-off.

`build/` holds every generated file and can be a link to a cache folder. The test command, which CI runs on a clean checkout, is

    make test THREADS=8

It runs the bench, coverage and mutants through the sign-off command, synthesis and the flow through placement, equivalence of the placed netlist with the RTL, the floorplan and scan check with its bad input, and the early sign-off run on the placed DEF. `make checks` runs the project's own scripts for the targets that the sign-off command does not measure, each beside a bad input that must fail it. `make signoff` rebuilds the block from the RTL to GDS, makes the B0 ECO, runs the whole sign-off of both revisions and then `make checks`. Run from a clean checkout of commit 0ff8090 with eight threads, it took 41 minutes and ended in SIGNOFF PASS for `bonito_bpu-a0` and `bonito_bpu-b0` (the A0 run also compared its figures with runs/signoff.csv), with every own check passing and every bad input failing its check. It runs outside CI. The CI command ran on a clean checkout of the same commit, with an empty HOME, in 15 minutes.
