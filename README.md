# Bonito-BPU

Bonito-BPU is the local-history and loop direction predictor of one performance core. Each cycle it takes one 32-byte fetch block, looks up the local history of up to four conditional branches and their pattern and loop tables, and presents their directions five cycles later, ahead of the fetch unit's own predictor. Retirement trains it in order, the branch unit repairs it after a misprediction by queue ID, and a register port on its own 200 MHz clock gives control, status and event counts. The block is implemented flat as `bonito_bpu` in ASAP7 at 937.5 MHz, with twelve register-file macros.

![placed layout](doc/images/placed.png)

The picture shows the placed design: register-file macros in brown, scan flops in blue, logic in grey, buffers in green and clock gates in yellow.

## Status

Run a0-r8 is signed off: `signoff run signoff/bonito_bpu.toml` ended in SIGNOFF PASS for `bonito_bpu-a0`, on the RTL of commit 4d4834d (unchanged since) and the flow of commit 5f522a4. Its figures are in [runs/signoff.csv](runs/signoff.csv) and [runs/a0-r8.rst](runs/a0-r8.rst). B0 is reported below. The RTL is frozen (see below).

| target (specification) | measured on A0 | source |
|---|---|---|
| core clock 937.5 MHz, setup at SS with 5% OCV and 32 ps uncertainty | +81.5 ps worst setup slack, func at SS | sign-off, a0-r8 |
| hold at SS and FF, 5 ps uncertainty | +18.4 ps at SS, +7.3 ps at FF (func and shift) | sign-off, a0-r8 |
| register clock 200 MHz, scan shift 100 MHz | met: reg_clk paths and shift setup +4.55 ns | sign-off, a0-r8 |
| signal transition at most 100 ps, clock 60 ps | no violation; clock pins at most 45 ps | sign-off electrical and clocks, a0-r8 |
| insertion at most 350 ps at every flop and macro clock pin | 111.5 to 320.6 ps at SS, skew at the flops 25 ps | `make check-clock`, a0-r8 |
| macro clock pins at least 35 ps ahead at FF (R9) | 47.4 ps least | final stage report, a0-r8 |
| port budgets (fetch 430, predictions 480, retire and flush 580, register 2.0 ns) | held, port skew 8 ps | sign-off sdc and clocks, a0-r8 |
| outline about 1.6:1 | die 182.74 x 114.48 um (20,920 um2), 1.596:1 | `make check-targets`, a0-r8 |
| utilization 53% (cells and macros over core) | 53.6% of the 19,654 um2 core | `make check-targets`, a0-r8 |
| layers M1 to M7 | signals M2 to M7, supply pins on M7 | sign-off routing, a0-r8 |
| SLVT at most 25% of cells | 6.8% | `make check-targets`, a0-r8 |
| static IR drop at most 3% per rail | 1.58% | sign-off ir, a0-r8 (macro powers 1.2 and 0.8 mW added, typical-only views: an estimate) |
| hold buffers under 8% of cell area | 2.69% (2,890 cells) | `make check-targets`, a0-r8 |
| B0 headroom well under 4% of instances (R9) | 759 items, 1.36% | `make check-targets`, a0-r8 |
| about 50,000 standard cells | 55,986 placed cells (39,882 synthesized), queue depth 38 | sign-off placement, a0-r8; [runs/depth.rst](runs/depth.rst) |
| one lookup per cycle sustained | 1.0 lookups per cycle | bench `test=workload` |
| directions within six cycles | 5 cycles | bench `test=workload` |
| testbench, coverage and mutants | 12 runs pass, 100% of lines and 99.5% of branches, 29 of 30 mutants and 20 of 20 control mutants caught | sign-off bench, coverage, mutants |
| DRC and LVS | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | sign-off, a0-r8 |

The block is flat, so its flat timing is the sign-off command's own. The register-file macros have typical-only Liberty, so every path, power and drop figure that runs through them is an estimate. ASAP7 has no antenna rules. The kit's DRC deck was run by the sign-off command on a sample of 46 of the 228 windows of the die. The routed layout (run a0-r8):

![routed layout](doc/images/routed.png)

### B0

The B0 stepping tightens hold uncertainty to 10 ps and signal transition to 75 ps. It is an ECO script (`make b0`, flow/eco_b0.tcl) on the routed A0 database of run a0-r8, with the clock tree, macros and placement frozen, and it is signed off as variant b0 of the same configuration (`signoff run signoff/bonito_bpu.toml -D variant=b0`). Run b0-r2 ended in SIGNOFF PASS for `bonito_bpu-b0`, with the flow of commit ec1185f ([runs/b0-r2.rst](runs/b0-r2.rst)).

| target (late change) | measured on B0 | source |
|---|---|---|
| hold at SS and FF with 10 ps uncertainty | +14.8 ps at SS, +6.0 ps at FF | sign-off, b0-r2 |
| setup still closed | +83.0 ps at SS | sign-off, b0-r2 |
| transition at most 75 ps | 64.8 ps worst | sign-off electrical, b0-r2 |
| at most 4% of instances added or resized, 2% moved | 901 buffers added (1.61%), none resized or moved | sign-off goals and frozen, b0-r2 |
| clock tree, macros and placement frozen | ports, logic, tree, placement, pins and outline unchanged | sign-off frozen, b0-r2 |
| equivalent to the unchanged RTL | proved against the synthesized netlist; 6 of 31,035 RTL compare points rest on random cycles | sign-off equiv and rtl, b0-r2 |

The B0 limits reach the timing checks through the constraints' b0 variant (`BPU_VARIANT`). The locked limits bind the A0 figures, and a clock entry after a locked one does not bind, so the sign-off's own check of the constraints holds them to 5 ps and 100 ps. Most of the 901 buffers are hold margin: A0 already met both B0 limits but for one net 0.8 ps over 75 ps.

### RTL freeze

The RTL is frozen at commit 4d4834d (queue depth 38). A later RTL change needs a reason from a report, a review finding or a failing test, and is recorded in runs/.

### Open items and known weaknesses

`signoff/pending` lists every open sign-off item; it is empty for A0. Known weaknesses, none of which fails a check:

- A slot behind a slot predicted taken keeps advancing its speculative state (see Limitations in the interface specification).
- One drawn mutant survives: the lost reset of one loop generation bit, which cannot be seen at the ports, because only the equality of a saved and a current generation bit matters and the tables are cleared after every reset. A mutant on the forwarded history bits of the history table's wrapper would survive too, because a block with the writer's tag always takes its history from the queue. One branch of the loop counters is not reached (a clock pulse that toggles the generation bit without writing the count, which training never makes).
- The handshake of the register port needs both resets held for three cycles of their clock and a core clock at least twice the register clock.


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

It runs the bench, coverage and mutants through the sign-off command, synthesis and the flow through placement, equivalence of the placed netlist with the RTL, the floorplan and scan check with its bad input, and the early sign-off run on the placed DEF. `make checks` runs the project's own scripts for the targets that the sign-off command does not measure, each beside a bad input that must fail it. `make signoff` rebuilds the block from the RTL to GDS, makes the B0 ECO, runs the whole sign-off of both revisions and then `make checks`. Run from a clean checkout of commit 2de6dc6 with eight threads, it took 42 minutes and ended in SIGNOFF PASS for `bonito_bpu-a0` and `bonito_bpu-b0`, with every own check passing and every bad input failing its check. It runs outside CI.
