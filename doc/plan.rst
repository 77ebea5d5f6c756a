Bonito-BPU implementation plan
==============================

Bonito-BPU is the local-history and loop direction predictor of one performance core. It takes one 32-byte fetch block per cycle, predicts up to four conditional branches in the block, and presents their directions five cycles after the request. Retirement trains its tables in order, and the branch unit repairs it after a misprediction. The block is implemented flat as ``bonito_bpu`` in ASAP7 at 937.5 MHz, with twelve register-file macros and about 56,000 standard cells as routed (40,000 synthesized). Its ports, registers and cycle behaviour are defined in the interface specification, which this plan does not repeat.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - function
     - implementation
   * - lookup
     - A 32-bit tag hashed from ``fetch_addr`` selects a row of the local history table and a loop entry for each slot. The history table holds 256 rows in two 128x64 macros, each row a tag and four 10-bit histories.
   * - prediction queue
     - Each block in flight holds an entry in flops with its tag and speculative state, and each lookup searches all entries for the youngest older copy of its block. The pattern indices and counters read at lookup are saved in one 64x64 macro and the loop checkpoint in another.
   * - pattern tables
     - Each slot has 4,096 two-bit counters in one 128x64 macro, indexed from its history and the tag.
   * - loop predictor
     - Each slot has 32 loop entries in one 32x46 macro. A hit with confidence 15 overrides the pattern direction. The retired iteration count and generation bit of all 128 entries are held in flops.
   * - training
     - Retirements arrive in order, one per cycle, and write the history, pattern and loop tables from the state saved at lookup.
   * - flush repair
     - A flush by queue ID squashes the younger blocks, corrects the flushed entry's direction and drops the slots that the branch unit leaves out, and zeroes the prediction outputs of the next cycle. The branch unit flushes every redirect, also one that corrects no direction.
   * - register port
     - A four-phase handshake on ``reg_clk`` reaches the control, status, error and event registers in the ``clk`` domain.

The block takes one lookup, one training and one flush per cycle at any queue depth.

Pipeline
--------

Cycle 0 is the cycle in which a request, retirement or flush is presented at the port. The lookup stages F1 to F5 follow in cycles 1 to 5, training runs in T1 to T3, and a flush takes X0 and X1.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - cycle
     - work
   * - F1
     - 1
     - Request registered. Queue ID allocated from the tail as the flush of cycle 0 has left it. History and loop table read addresses driven. Request tag compared with all queue entries.
   * - F2
     - 2
     - History and loop table data and tag checks. Youngest in-flight copy selected, and each history and iteration count taken from the pipeline, the queue, the tables or zero.
   * - F3
     - 3
     - Pattern row address driven from history bits 9:1 and the tag. Loop prediction formed.
   * - F4
     - 4
     - Pattern row read and counter selected by a column from history bit 0 and the tag. Direction and loop override formed and registered beside the pattern macros and at the north outputs.
   * - F5
     - 5
     - ``pred_*`` presented. Speculative state written into the queue entry and both queue macros.
   * - T1
     - 1
     - Both queue macros read at the retiring ID. Retire pointer advanced.
   * - T2
     - 2
     - Table updates computed.
   * - T3
     - 3
     - History, pattern and loop tables written, *R* and *G* updated and the queue entry freed.
   * - X0
     - 0
     - Flush registered with its range check.
   * - X1
     - 1
     - Younger queue entries and F1 to F5 squashed, tail moved, flushed entry corrected. The X0 flag forces the ``pred_*`` outputs to zero.

A copy of a block accepted one cycle after the previous copy needs the directions that the previous copy forms in F4. Every active slot records exactly one history bit per block, its direction while no earlier slot of the block is predicted taken and 0 behind a taken slot, so the pattern row uses only history bits 9:1, which are already known. The recorded bit enters as history bit 0 and selects the column in the next F4. It is formed from the F5 direction registers of all four slots, beside the macro read. The one single-cycle loop is therefore the path from the pattern macro through counter select and direction to the registers that steer the next prediction of that slot, and the four pattern macros are placed beside that logic.

The iteration count of a slot behind a taken slot is held, because that branch is not executed. The count of the copy one behind is thus 0, the previous count plus 1, or the previous count, depending on the previous copy's directions. F3 forms the loop direction for each of the three counts, and F4 selects one from the F5 direction registers. Copies two and three cycles apart are resolved from the same registers in F3 and F4, and older copies from the queue.

The table visibility rule of the interface specification follows from the stages. A request accepted in cycle *a* reads the history and loop tables in cycle *a* + 1 and the pattern tables in cycle *a* + 3. Training of a retirement in cycle *r* writes in cycle *r* + 3 and is forwarded to a read of that cycle. The request therefore sees the history and loop trainings of retirements up to *a* - 2 and the pattern trainings up to *a*.

Memories
--------

Each macro stands behind the wrapper ``bpu_ram`` with both clock pins on ``clk``, and the macro inside is ``u_macro``. Read data is used in the cycle after the read.

.. list-table::
   :header-rows: 1
   :widths: 16 20 28 10 10 16

   * - macro
     - instances
     - contents
     - read
     - write
     - bits per row
   * - ``fakeregfile_128x64``
     - ``u_lht0``, ``u_lht1``
     - history table, 256 rows banked on tag bit 0
     - F1
     - T3, clear
     - 24 + 4 × 10 = 64
   * - ``fakeregfile_128x64``
     - ``u_pht0`` to ``u_pht3``
     - pattern table of slot *k*, 128 rows of 32 counters
     - F3
     - T3 (2-bit mask), clear
     - 32 × 2 = 64
   * - ``fakeregfile_64x64``
     - ``u_queue_index``
     - per slot the 12-bit pattern index and the 2-bit counter read, then the four directions and four override flags
     - T1
     - F5
     - 4 × (12 + 2) + 4 + 4 = 64
   * - ``fakeregfile_64x64``
     - ``u_queue_loop``
     - loop checkpoint, per slot the trip count, confidence, hit and exit direction read at lookup
     - T1
     - F5
     - 4 × (10 + 4 + 1 + 1) = 64
   * - ``fakeregfile_32x46``
     - ``u_loop0`` to ``u_loop3``
     - loop entries of slot *k* (valid, tag, trip count, confidence, age, exit direction)
     - F1
     - T3 (masked), clear
     - 1 + 26 + 10 + 4 + 4 + 1 = 46

A one-block loop reads and trains the same rows each cycle, so writes are not delayed. The wrapper instead registers whether a write hits the row read in the same cycle, together with the write mask and data, and in the next cycle merges the written bits into the read data. A read and a write of one row in one cycle thus return the new data for the written bits, whatever the macro returns.

After ``rst_n`` rises the block writes all rows of the history, pattern and loop macros in 128 cycles before ``fetch_ready`` is raised. The two queue macros are not cleared, because an entry is always written in F5 before training reads it.

Prediction queue
----------------

The queue holds most of the flops of the block. Each entry holds the state that a younger copy of its block or a flush must see without a macro read.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - field
     - per slot
     - flops
   * - valid
     -
     - 1
   * - block tag
     -
     - 32
   * - history before prediction
     - 10
     - 40
   * - iteration count before prediction
     - 10
     - 40
   * - predicted direction
     - 1
     - 4
   * - active slot
     - 1
     - 4
   * - loop exit direction read
     - 1
     - 4
   * - loop age read
     - 4
     - 16
   * - loop generation read
     - 1
     - 4
   * - total per entry
     -
     - 145

At the planned ``QUEUE_DEPTH`` of 48 the queue holds 48 × 145 = 6,960 flops, and at the chosen depth of 38 it holds 38 × 145 = 5,510. The retired iteration counts and generation bits add 128 × (10 + 1) = 1,408. The depth is set from the placed cell count after the first synthesis, anywhere from 32 to 64. A sweep through placement put 38 entries nearest 50,000 placed cells, and the run records in ``runs/`` give the table. The queue macros have 64 rows and the queue ID has 6 bits, so neither changes with the depth.

Speculative loop counts travel with the queue entries. A flush then restores them by squashing younger entries, where restoring the 128 counters in place would need a search of the queue for each counter.

A flush corrects the flushed entry in X1. It sets the direction of the named slot when the flush corrects one, and clears the active flags of the slots that the branch unit leaves out, so those slots record nothing for this block and are recorded in the block that the fetch unit requests again. Training reads the active flags of the retiring entry in T1, with the correction of a flush of the same entry in the same cycle forwarded. A loop entry's generation bit is checked for saved misses as for saved hits, so a block that read an entry before it was replaced can neither train nor replace the new owner's entry, and the bit cannot return to an old owner's value while that owner's blocks are queued.

``fetch_ready`` must leave room for the requests already in the pipeline. The occupancy *O*\ (*c*) counts requests accepted up to cycle *c* - 2, and requests accepted in cycles *c* - 1, *c* and *c* + 1 are not yet counted. The queue can take all three when *O*\ (*c*) + 3 ≤ ``QUEUE_DEPTH``.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - entry
     - functional mode
     - shift mode
   * - ``clk``
     - north, mid edge
     - 937.5 MHz (1,066.67 ps)
     - 100 MHz (10 ns)
   * - ``reg_clk``
     - west
     - 200 MHz (5 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)

Setup is timed at SS (0.63 V, 100 °C) with a 5% derate on cells and nets. The macros carry 10% because their Liberty is typical only. Hold is timed at SS and FF. Setup uncertainty is 32 ps and hold uncertainty 5 ps. Maximum transition is 100 ps on signal nets and 60 ps on clock nets.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - ``clk`` period
     - 1,066.67 ps
   * - period less setup uncertainty
     - 1,066.67 - 32 = 1,034.67 ps
   * - nominal path delay at 5% late derate
     - 1,034.67 / 1.05 ≈ 985 ps
   * - macro clock-to-output, 227 ps typical plus 10%
     - 227 × 1.10 ≈ 250 ps

Port delays are set from the mean clock arrival at the registers, so the insertion delay cancels and each budget leaves the period less uncertainty and the external delay for the path inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - path
     - external delay
     - left in the block
     - inside the block
   * - fetch request in
     - 430 ps
     - about 605 ps
     - pin to the F1 request register
   * - retirement and flush in
     - 580 ps
     - about 455 ps
     - south pin to its register, with the X0 range check
   * - ``fetch_ready`` and ``pred_*`` out
     - 480 ps
     - about 555 ps
     - F4 register at the north edge to pin
   * - ``rst_n`` in
     - 500 ps
     - about 535 ps
     - pin to the reset of the ``clk`` flops
   * - register port in and out
     - 2.0 ns of 5 ns
     - about 2.97 ns
     - pin to or from a ``reg_clk`` flop at the west edge
   * - scan in shift mode
     - 3.0 ns of 10 ns
     - about 6.97 ns
     - pin to or from the chain ends at the east edge

Three paths inside the block must close in one cycle. Their first estimates at SS, made before synthesis, are given below against 1,035 ps. The measured figures are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - first estimate
     - margin
   * - pattern loop: macro read, counter select, direction, steering register
     - about 630 ps
     - about 405 ps
   * - queue compare: F1 tag against all entry tags
     - about 670 ps
     - about 365 ps
   * - flush: X0 register to all queue entries and the tail
     - about 780 ps
     - about 255 ps

Worst path
~~~~~~~~~~

The worst setup path of both revisions at SS (+84.5 ps in run a0-r9, +85.1 ps in b0-r3) starts at a flush input and ends at the prediction output registers. No register stands between them. ``flush_qid`` arrives at the south edge 580 ps after the mean clock edge and selects its entry's bit of the in-range vector, masked by the squash of the pending flush, in the X0 range check. The result (``flush_now``) clears ``pred_valid`` and the other 18 prediction registers, so that a block is not presented in the cycle of a flush that drops it. The table gives the path in the routed A0 (positions in µm from the south-west corner of the die).

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - part
     - position
     - delay (ps)
     - arrival (ps)
   * - external delay from the mean clock edge, ``flush_qid[1]`` pin
     - (57, 0)
     - 580 + 3
     - 875
   * - port buffer and inverter
     - (57, 2) to (59, 29)
     - 45
     - 920
   * - 38-way select of the in-range vector by ``flush_qid``
     - (58, 29) to (61, 32)
     - 153
     - 1,073
   * - buffer and wire to the clear gate of the prediction registers
     - (61, 32) to (101, 44)
     - 60
     - 1,132
   * - data gate of ``pred_slots[2]``
     - (103, 60)
     - 29
     - 1,161

The capture edge is at 1,306 ps, and uncertainty (32 ps) and setup (29 ps) leave 1,246 ps. The capture register is clocked 51 ps before the mean arrival that the port delays count from, which is partly the 5% OCV derate on its clock path and partly a shorter branch of the tree. The prediction registers were drawn by placement from their pins on the north edge to the middle of the block, 54 µm from their pins, and their output paths have at least 202 ps to spare (``pred_qid[4]``). The path runs 107 µm, south edge to the middle.

If the period shrank, the first to move is the capture clock. Delaying the prediction registers' leaf clock to the mean arrival, with a buffer on their leaf net after the tree is built, gains about 40 ps and is paid from the output paths' spare time. The next is the select. Out-of-range flushes are ignored by the specification, so ``flush_now`` needs the range check, but the prediction could be cleared by ``flush_valid`` alone, since fetch is redirected after every flush. That would take the 153 ps select off the path, and it changes the outputs only for a flush outside the queue, which the interface specification must then allow. Beyond that, the 580 ps external budget of the flush inputs, the largest of the block, is what a faster speed grade must renegotiate with the branch unit.

Clock tree
~~~~~~~~~~

Insertion delay of ``clk`` is held to 350 ps at all flop and macro clock pins at SS, to match the fetch and decode blocks. The macro clock pins are taken off the macro tree and hung on the register tree, so that they are clocked at least 35 ps at FF (about 60 ps at SS) ahead of the flops that drive their inputs. The early clock covers most of the macros' 50 ps input hold without buffers, and the read data leaves earlier. Setup into the macro inputs loses the same 35 to 60 ps.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each ``reg_*`` input is registered in a ``reg_clk`` flop at the west edge, and ``reg_ack`` and ``reg_rdata`` come from ``reg_clk`` flops. Request and acknowledge cross through two-flop synchronizers (``bpu_sync``). Address, write data and read data are held stable while the other side samples them, and each crossing is flop to flop.

Paths between the two clocks are bounded by ``set_max_delay`` of 1.0 ns without clock latency, and their hold checks are false paths. The held fields are sampled at least one ``clk`` period (1,067 ps) after the request reaches the first synchronizer stage, and more than one ``reg_clk`` period after the acknowledge does, so a bound of 1.0 ns keeps them settled before use. Hold has no meaning between asynchronous clocks.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells, first estimate (9,000 scan flops and 41,000 other cells)
     - 6,700 µm²
   * - 6 × ``fakeregfile_128x64``, 8.36 × 33.6 µm
     - 6 × 280.9 = 1,685.4 µm²
   * - 2 × ``fakeregfile_64x64``, 8.36 × 28.0 µm
     - 2 × 234.1 = 468.2 µm²
   * - 4 × ``fakeregfile_32x46``, 6.08 × 16.8 µm
     - 4 × 102.1 = 408.6 µm²
   * - macros
     - 2,562 µm²
   * - core at 53% utilization
     - (6,700 + 2,562) / 0.53 ≈ 17,500 µm²
   * - outline at 1.6:1
     - √(17,500 / 1.6) ≈ 105 µm, so 168 × 105 µm

Utilization is standard-cell and macro area over core area, and the target holds for the routed design. Port buffers, the clock tree, repair and hold cells add about a fifth to the synthesized cell area, so the core is sized from the final cell area of a routed run (7,860 µm² with taps, at 38 queue entries), not from the synthesized netlist. The frozen outline is a core of 178.4 × 110.2 µm (19,654 µm²) in a die of 182.7 × 114.5 µm (20,920 µm², 1.60:1), and the routed design fills 53.6% of the core.

The macros have all signal pins on one long edge on M4, and each is oriented so that this edge faces its logic. The arrangement follows the data flow:

- The history macros form a mirrored pair at the north-west, beside the request register.
- The pattern macros stand on the north edge in two mirrored pairs. Each pair faces the counter select and direction logic of its two slots, next to the output registers. The middle of the north edge is left free of macros for the clock entry and root buffer.
- The queue flops fill the centre, where the request tag from the north and the flush from the south both reach them.
- The queue macros sit at the south edge, beside the training logic that reads them and the retirement and flush registers.
- The loop macros stand along the east edge with their pin edges facing the loop logic.
- The register port and its handshake are placed at the west edge.

A channel of at least 10 µm is left in front of each macro pin edge. Placement density keeps headroom for the cells that B0 adds.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15

   * - edge
     - interfaces
     - pins
   * - north
     - ``clk`` at mid edge, ``rst_n``, fetch request, ``fetch_ready``, predictions
     - 74
   * - south
     - retirement, flush
     - 30
   * - west
     - register port with ``reg_clk`` and ``reg_rst_n``
     - 79
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, straps on M5 and M6, and M7 straps that are the supply pins of the block. M7 is also the top signal layer. The macros' M4 supply pins are reached from the M5 straps that cross them. Static IR drop is held to 3% of the supply on each rail with the block fed at its M7 pins. The macros are counted at 1.2 mW for each 128x64 and 0.8 mW for each other macro, 6 × 1.2 + 6 × 0.8 = 12.0 mW in all. The cells' power comes from the activity of the sustained workload.

Clocking and test
-----------------

The ``clk`` tree is built from a planned trunk that runs from the middle of the north edge on M6 and M7 with non-default rules. The port net meets the 60 ps clock transition only if the root buffer stands within about 38 µm of the pin, and the plan places it within 35 µm. ``reg_clk`` drives only the few flops of the handshake at the west edge.

Clock gates are instantiated through ``bpu_clock_gate``, which wraps the ASAP7 ICG with its test enable on ``scan_en``. They gate the queue entries, the loop counters and the pipeline stages. A gate whose enable is low would stop a synchronous reset, so each gate enable is forced on while its reset is asserted.

All flops are plain rising-edge flops with a synchronous reset or none, and each maps to a scan flop. Eight chains (``scan_in[i]`` to ``scan_out[i]``) are stitched by location after the first global placement, about 9,000 / 8 ≈ 1,125 flops each. The ``reg_clk`` flops start chain 7, followed by a lockup latch, and no chain ends on the first stage of a synchronizer. In shift mode both clocks run at 100 MHz and ``scan_en`` is left free, so that its tree to the flops and clock gates is timed against its 3 ns budget. Functional mode holds it at 0. The flow's SDC leaves it free too, because case analysis at 1 would stop the timer at the clock gates and leave the shift hold paths behind them unrepaired.

Cells
-----

Synthesis maps flops to LVT, and clock buffers are LVT. The placer's timing-driven repair then moves most flops to RVT where setup allows (9,663 of the 9,807 flops of the routed A0 are RVT, 115 LVT and 29 SLVT). Logic uses RVT where slack allows and SLVT on critical paths, with SLVT held to at most 25% of cells. Hold buffers must stay under 8% of cell area, about 540 µm² at the first estimate.

The first estimate of about 50,000 standard cells was a count at placement, and the queue depth of 38 was chosen on it, from a sweep at an earlier RTL that placed 48,559 cells (the depth record in ``runs/``). Each later step adds cells, so the planned size of the routed block is about 56,000. The table follows one rebuild of the frozen RTL through the flow (run a0-r9, counted by ``make cell-counts``). Taps, fill and macros are not counted.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - stage
     - cells
     - change
   * - synthesis
     - 40,172
     -
   * - placement
     - 52,320
     - 12,358 buffers and inverters from repair, 352 gates restructured for setup, 161 port buffers and the lockup latch; 724 synthesized cells removed or rebuilt
   * - clock tree
     - 55,057
     - 812 clock buffers, 2,147 hold buffers, 430 more restructured gates; 652 earlier cells removed or rebuilt by repair
   * - routing (A0)
     - 55,824
     - 767 hold buffers
   * - B0 ECO
     - 56,758
     - 930 hold buffers and 4 transition buffers

The placed count of the frozen RTL is 52,320, 3,761 more than at the sweep. Most of the difference is repair, which varies by a few thousand cells between neighbouring runs (see the depth record), and the rest comes from the port buffers and the logic of the second review. The depth stays at 38. No depth or function is changed to meet a cell count.

Repair cells
~~~~~~~~~~~~

``make buffer-origins`` counts the buffers and inverters that each step adds to a layout. It dates each cell by the first stage database that holds it and names the step from the name the step gives the cell. The placer's timing-driven passes and setup repair both name their cells ``rebuffer<N>`` in one sequence with the port buffers, so a number below the first port buffer belongs to the placer. Synthesis leaves the logic flat, so each cell is put in the block and signal of the nearest named registers, macros or ports that it feeds. The figures below are for the placed A0 of release 1.0 in functional mode at SS.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14

   * - step at placement
     - buffers
     - inverters
     - area (µm²)
   * - timing-driven global placement
     - 5,521
     - 2,767
     - 716.2
   * - limit repair
     - 121
     - 0
     - 11.2
   * - setup repair
     - 790
     - 3,159
     - 221.9
   * - total
     - 6,432
     - 5,926
     - 949.3

The 949 µm² are 12.6% of the placed cell area. The constraints set no fanout limit and the flow no wire-length limit, so every cell serves the transition limit (100 ps for A0), a capacitance limit or setup. The placer repairs all three together inside global placement and keeps its cells, and its log gives only their area. A placement trial with those netlist changes turned off needed 5,479 buffers for 2,316 transition violations on 2,376 nets, so about 5,000 of the placer's 8,288 cells serve transition on wide nets and the rest setup. The trial was one placement and is not a project run. Limit repair after the placer found only 77 transition violations. Eight inputs (``fetch_valid``, ``flush_valid``, ``flush_qid[0]``, ``[2]`` and ``[4]``, ``retire_valid``, ``retire_qid[0]`` and ``rst_n``) already drive one of the placer's buffers when ports are buffered, and that buffer serves as their port buffer.

Most of the placer's cells drive wide nets: the decoded queue IDs of the F5 write (``f5_id``, 79 nets with 11,322 loads, 1,644 cells) and of training (``train_id``, 624 cells), ``scan_en`` (one net with 9,981 loads, 1,142 cells) and the F5 data and F1 tag that reach all 38 entries. Setup repair put about one cell on each output net of the entry and loop counter registers (992 cells on 1,169 nets of entry histories, 849 on 886 nets of stored counts). The flush logic, both resets and the table clear took 570 cells together. Few of the cells lie on the critical paths. In the routed A0, timed with estimated wires, the data paths to the 100 worst setup endpoints (81.1 to 137.2 ps) pass 28 of the placer's cells, 15 from setup repair and 13 from limit repair.

The speed grade adds more, because its setup repair works against 129 ps less period. Its placed layout has 11,315 of the placer's buffers and inverters, 191 from limit repair and 7,830 from setup repair, and the routed grade 25,848 added buffers and inverters in all (counted on ``build/g1066``). The data paths to its 100 worst setup endpoints (10.2 to 37.8 ps with estimated wires) pass 121 of the placer's cells, 90 from setup repair, 41 restructured gates and 12 cells of limit repair, so on the grade the repair cells are part of the critical paths.

B0 revision
-----------

A0 tapes out at the base limits. B0 tightens hold uncertainty to 10 ps and signal transition to 75 ps. It is built by an ECO script on the routed A0 database with the clock tree, macros and placement frozen. The script may add or resize up to 4% of instances and move up to 2%, about 2,200 and 1,100 at the 55,800 cells of the routed A0. Setup must still close. The B0 netlist is proved equivalent to the unchanged RTL and signed off again under the same locked limits, tightened to the B0 figures.

A0 is closed with repair margins so that B0 fits. Before A0 is frozen, the nets over 75 ps and the hold endpoints short of a 10 ps uncertainty are counted on the routed database, and that count must stay well under 4% of the instances. The early macro clock of at least 35 ps at FF is part of that margin.

Speed grade 1066
----------------

The speed grade ``bonito_bpu_1066`` is the frozen RTL laid out anew for a ``clk`` of 1,066.67 MHz (937.5 ps), in A0's outline and with A0's pins, so that it takes A0's place in the core. It is a new tapeout and takes B0's hold uncertainty (10 ps) and transition limit (75 ps) from the start. Its constraints are the ``1066`` variant of the block's constraints. Only the neighbours' logic scales with the period, so the budgets of the port paths shrink by less than the period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - A0
     - speed grade
   * - ``clk`` period
     - 1,066.67 ps
     - 937.5 ps
   * - hold uncertainty, signal transition
     - 5 ps, 100 ps
     - 10 ps, 75 ps
   * - fetch in, ``fetch_ready`` and predictions out
     - 430 ps, 480 ps
     - 378 ps, 422 ps
   * - retirement and flush in
     - 580 ps
     - 528 ps
   * - ``rst_n``, ports outside their mode
     - 500 ps
     - 500 ps
   * - crossing bound
     - 1.0 ns
     - 0.9 ns

A path inside the block loses the whole 129 ps of the period. A path from the retirement or flush inputs loses 77 ps, because its budget grows by 52 ps, and a path from ``rst_n`` loses 129 ps.

Reading of A0
~~~~~~~~~~~~~

A0's routed layout, timed under the grade's constraints (run g1066-r0), fails 39 of 21,063 setup endpoints at SS. The 38 enables of the clock gates that ``rst_n`` reaches fail by up to 26.7 ps, and one bit of the flush event counter by 5.1 ps. The flush path to the prediction registers keeps +7.4 ps, the queue into the lookup +21.9 ps, into the training +30.8 ps and the queue tail into the range check +33.5 ps. Hold meets at every corner, by 0.2 ps at FF, and ten signal pins exceed 75 ps by up to 1.2 ps. The record gives every class of path.

Closure
~~~~~~~

Each change below answers a failing or narrow path of the reading or of the first layouts, and each was judged at placement or after the tree before the layout was routed.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - change
     - path
     - judged
   * - synthesis at 937.5 ps
     - the flush event counter (-5.1 ps) and the inside paths of 22 to 34 ps at the grade, which synthesis for 1,066.67 MHz built for area
     - placement of g1066-r2: +46.8 ps with ideal clocks
   * - clock gates in SLVT
     - ``rst_n`` to the gates' enables (-26.7 ps). The gates' clock pins lead the flops by the gate and its subtree (about 180 ps), and the RVT gate's setup is about 69 ps at SS, against about 49 ps for the SLVT gate.
     - tree of g1066-r2; the gates' enables have +51.3 ps at sign-off
   * - prediction registers and ``u_queue.error_flush`` clocked 40 ps late
     - the flush path (-34.8 ps at the tree of g1066-r1), paid from the prediction outputs' margin (+89 ps at the grade on A0's layout)
     - tree of g1066-r2: +30.6 ps
   * - setup paths from ``scan_en`` into the ``reg_clk`` flops untimed in the flow's own mode
     - ``scan_en`` to the register port's flops, timed there as a crossing against 0.9 ns (-135 ps). Shift times them at its own clocks.
     - tree of g1066-r2, with the late prediction registers: +30.6 ps
   * - hold margins of 5 ps after the tree and 3 ps on global routes
     - the 10 ps hold uncertainty is in the grade's constraints, so the margins only cover the later steps, as A0's did
     - hold +3.0 ps at FF at sign-off

The grade's layout starts from its synthesized netlist with the cells that have two inputs on one net replaced (``flow/untie.py``). Both inputs of such a cell switch together, and the view session's timer adds a term for that which the sign-off's timer leaves out (design review G1), which put the two more than 3 ps apart on the grade's flush path, past the view check's tolerance, when the grade kept such cells. Of the 10,997 such cells, 9,434 become the cell of the same threshold voltage with one input a net and the same function, at the nearest drive at or above, 980 keep their cell with the extra pins of a joined group tied to the constant that keeps the function (1,010 tie cells), and 583 are kept, since neither serves (run g1066-r4). A0, B0, C0 and the portrait keep such cells, because B0, C0 and P1 are made on the named cells of A0 and P0.

The grade synthesizes to 40,290 cells and places 61,014, and the tree and hold repair bring it to 64,671 and routing to 65,428 (run g1066-r3), against 55,824 for A0. The difference is repair for the shorter period (Repair cells), at 57.1% utilization of A0's core, which the grade keeps.

The macros keep A0's places. The pattern loop had +44.5 ps on A0's layout at the grade and the queue compare +53.7 ps, and both come out over 70 ps in the grade's layout, so neither their macros nor their logic needed placement constraints. Threshold voltage is left to repair, which uses 6.4% SLVT cells of the 25% allowed, so the flavour mix remains a reserve.

The grade signs off with +31.4 ps of setup at SS and +3.0 ps of hold at FF (run g1066-r3). The late capture is bounded by the spread that the port registers may have around their mean (5% of the period, 46.9 ps), of which the prediction registers use 43.0 ps at SS, so it can give little more.

The remaining levers are not needed at the grade. If a later grade shrinks the period again, the flush path is the first to come back: clearing the prediction on ``flush_valid`` alone would take the 38-way select by ``flush_qid`` (about 150 ps) off it, at the cost of clearing the prediction also for a flush outside the queue, which the interface specification must then allow. It is an RTL change and is not made here.

C0 stepping
-----------

C0 adds the counter freeze (FREEZE at 0x008, interface specification, Counter freeze) as a functional ECO on B0's routed database. The RTL change and the bench change are patches in ``eco/``, which make applies to copies under ``build/c0-src``, so that A0, B0 and the grade still build from the frozen RTL. C0 is timed with B0's constraints and signed off with its own configuration and locked limits (``signoff/bonito_bpu_c0.toml``).

The new register is bit 0 of FREEZE, loaded from the held request field of write-data bit 0, which B0 already has, so no ``reg_clk`` flop and no port load are added. The freeze takes effect as an event is registered: ``event_*_q`` drop the event when FREEZE will be 1 in the next cycle, and the counters themselves are left as they are. The read data gains the revision bit and FREEZE's read at 0x008.

No tool computes a functional patch, so ``flow/eco_patch.py`` derives one from B0's routed netlist and the synthesized C0 netlist. It finds the registers of ``u_registers`` whose next state differs, copies their new cones into B0 down to nets that are equal in both netlists, removes the gates that are left without load, and proves the patched netlist equal to C0's at every register of ``u_registers`` with a SAT solver. The ECO script (``flow/eco_c0.tcl``) then applies the patch to the routed database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - rule
   * - placement
     - B0 has no spare cells. B0's cells are locked, the fill is removed, and each new cell goes to the centroid of its connections and is legalized into free sites. No B0 cell moves.
   * - clock
     - the FREEZE register is clocked from the leaf that clocks CTRL (``clknet_leaf_23_clk``), which adds one sink to the frozen tree
   * - scan
     - the register is stitched behind the nearest ``clk`` flop on the same leaf, so that shift hold sees no skew, and never into chain 7's ``reg_clk`` segment ahead of the lockup latch
   * - routing
     - only nets whose pins changed are routed again, incrementally, and the fill is placed again
   * - repair
     - a second round repairs transition and hold from the layout's own extraction, with a hold margin of 4 ps, under the 5.0 ps that B0's own paths keep at FF, so that only the patch's paths are touched
   * - budget
     - at most 0.5% of B0's 56,758 instances added, removed or resized, none moved; a patch over the budget stops the script before routing

The change figures, the wires changed by layer and the timing are recorded in the run record of C0.

Portrait derivative
-------------------

The next core gives the predictor a portrait slot between the fetch unit to its north and the branch unit to its south, of about 1:1.6 (width to height) in A0's area. Cells stand in horizontal rows and the layer directions are fixed, so A0's layout cannot be turned, and the derivative ``bonito_bpu_portrait`` is a new layout and a new tapeout. It takes C0's function from the synthesized patched RTL that C0's sign-off uses (``build/c0-synth``), B0's hold uncertainty (10 ps) and transition limit (75 ps), and A0's clocks and port budgets. Its constraints are the ``portrait`` variant, which has B0's limits and differs from them only in the flow's layout mode (see Closure below). It is built by ``make portrait`` with the flow's scripts and the settings in ``flow/settings/portrait``, and signed off by ``signoff/bonito_bpu_portrait.toml``.

Outline
~~~~~~~

The die may not exceed A0's 20,920 µm², and height over width must lie between 1.55 and 1.65. On the floorplan's grid (core width in steps of 0.432 µm, which keeps the macros on the M5 tracks, and core height in steps of 2.16 µm, eight rows, with a 2.16 µm core margin) the largest die under the cap is 113.616 × 183.6 µm (20,860 µm², 1.616), with a core of 109.296 × 179.28 µm (19,595 µm²). On A0's sizing figure of 7,860 µm² of cells and 2,562 µm² of macros that is 53.2%. The row grid alone would also allow 115.29 × 181.44 µm (53.0%), but that width is off the 0.432 µm grid. A0's own rule (1.6:1 from the sized area) gives 115.344 × 181.44 µm, 20,928 µm², over the cap. The settings therefore name the core size, and the floorplan script checks it against the grid.

Utilization is measured on the routed layout by ``make checks-portrait`` as cells, taps and macros over the core, and the check holds it to the project's window of 50 to 56%. Beside the window, the check holds the core to the largest that the grid allows under the cap, because the window alone would pass a core cut short by a row.

Macros
~~~~~~

The macros are found by name and placed from core anchors, as in A0. The core is about 110 µm wide, so the history pair no longer fits beside the pattern pairs on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - macros
     - place
     - pins face
     - reason
   * - ``u_pht0``, ``u_pht1``
     - north-west corner, flush with the core top, 20 µm apart
     - each other
     - lookup and the single-cycle pattern loop, beside the direction logic and the output registers under the north edge
   * - ``u_pht2``, ``u_pht3``
     - north-east corner, mirrored
     - each other
     - as the west pair; the 36 µm between the pairs keeps the middle of the north edge free for the clock pin, the root buffer and the fetch and prediction pins
   * - ``u_lht0``, ``u_lht1``
     - west edge, the upper one 37.6 µm (a macro height and two halos) under the core top
     - east
     - beside the request register; at A0's north-west anchor ``u_lht0`` would overlap ``u_pht0``
   * - ``u_loop0`` to ``u_loop3``
     - east edge, two pairs around the middle of the height
     - west
     - facing the loop logic, halfway between the lookup in the north and the training in the south; the scan pins enter between the pairs
   * - ``u_queue_index``, ``u_queue_loop``
     - south edge, 20 µm apart
     - each other
     - beside the training, which reads them

Each macro keeps a 10 µm channel in front of its pins and a 2 µm halo. The queue flops fill the middle of the core, where the lookup from the north and the flush from the south both reach them, about 90 µm from each edge against 57 µm in A0. ``make checks-portrait`` checks the places, orientations, channels, the history pair's clearance and the pin edges on the placed layout.

Pins
~~~~

The pins keep the specification's edges and A0's order along each edge. The north edge is now the short one.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - edge
     - pins, in order
     - layer
     - region (share of the edge)
   * - north
     - ``fetch_valid``, ``fetch_addr``, ``fetch_mask``; ``rst_n``; ``clk`` at mid edge; ``fetch_ready``, ``pred_*``
     - M5
     - 0.04 to 0.42; 0.44 to 0.46; ±1 µm; 0.56 to 0.90
   * - south
     - ``retire_*``, ``flush_*``
     - M5
     - 0.30 to 0.70
   * - west
     - ``reg_*``
     - M4
     - 0.04 to 0.36, under the history pair
   * - east
     - ``scan_*``
     - M4
     - 0.47 to 0.53, between the loop pairs

The pin placer packs each group at its least pitch inside its region, so the north pins stand between 42.7 and 65.5 µm, over the free middle of the edge.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the north edge, and the farthest sinks at the south corners lie about 240 µm from the pin against 205 µm in A0. The plan is a trunk down the middle of the die, fed from its centre, so that the south half is not one long chain of buffers. The tree builder gives that shape: a root buffer at the pin drives one net 95 µm down the middle to a buffer at the centre of the die, which drives the leaf-level buffers and, once hung, the taps of eight macros. The trunk nets take double width and spacing on M6 and M7, so the trunk runs on M7, which is vertical, and its branches on M6. The builder put a BUFx12f at the centre, whose net then read up to 52 ps of slew with the macro taps on it, over the 48 ps that a tap may see at placement, and no net could clock ``u_queue_loop`` early enough. The first two levels of the trunk therefore take the BUFx24, which brought that net under 41 ps.

The insertion was estimated from A0's routed figures, 290 ps with the sign-off's extraction and 316 ps with placement wires at the latest sink. Only the trunk grows, by about 35 µm, some 5 ps of double-width M7 wire, since the distance from the centre to the corners is A0's. The estimate was therefore 295 and 321 ps, and the measured figures are given under Measured below.

Closure
~~~~~~~

Each change below answers a path or a figure of the earlier layouts (runs portrait-r1 and portrait-r2) or of the area account (Area, below), and each was judged in trials at placement, after the tree or after routing before it entered the flow. The portrait's settings name every new value, and the flow's defaults leave A0, B0 and the speed grade as they were. A0 rebuilt with the changed scripts gives release 1.3's routed and final DEF byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - change
     - reason
     - judged
   * - setup repair at placement limited to the cells of failing paths
     - Left to size every cell together, it met 15 flush to prediction endpoints 9 ps short by resizing 9,948 cells and adding 7,626 buffers, and placed the design at 54.6% of the core.
     - first trials (portrait-r1), placed at 53.2%. In portrait-r3 placement found no setup violation.
   * - wire estimates of every stage from the platform's extraction rules
     - The platform's single wire value for all layers reads nets on M5 to M7 2% to 12% slow, and the long nets take those layers.
     - with the single value (trial pz-e9 against pz-e7) the layout routed 0.3 point larger, with 29 ps less setup slack after the tree
   * - placement repairs transition to 100 ps
     - Global placement repairing to 75 ps left 1,340.6 µm² in release 1.3, 1.7 times what the final places need, most of it added while the cells were still spreading.
     - placed at 50.5% against 53.6%, with 753.3 µm² of global placement's repair
   * - transition finished on settled places, to 90% of 75 ps after the tree, to 95% on global routes, and on the routed layout in a stage of its own
     - On 95% of the nets that placement buffered, the routed slew stayed within 1.09 times the placement estimate, and it came to 0.995 times the global-route estimate at the median. The routed stage extracts the layout, repairs with the placement locked, legalizes the new cells, routes the touched nets again and prints its change count.
     - portrait-r3 added 1,509 buffers after the tree and 45 cells on global routes, and one pin over 75 ps after detailed routing was mended by one buffer, with two nets routed again. With the 20% margin of release 1.3 on global routes the layout had routed at 54.6% (pz-e7).
   * - macro clock leads timed at placement as setup uncertainty at the macro clock pins, 182 ps on the pattern tables and 132 ps on the other macros
     - The figures are the 32 ps of clock uncertainty and the lead that the tree gives at SS, about 150 ps and 100 ps. Under ideal clocks placement had timed the writes into the macros without the lead, and after the tree the training's writes into the loop macros missed by up to 115 ps.
     - after the tree one endpoint at -4.5 ps instead of 16 at -64 ps (trial pz-e2 against pz-e1)
   * - setup repair after the tree limited to the cells of failing paths
     - With the leads met at placement, only near misses remain after the tree, and a full repair resizes paths that already meet.
     - portrait-r3 resized 649 cells for -6.4 µm² and added none
   * - setup paths from ``scan_en`` into the ``reg_clk`` flops untimed in the flow's layout mode, as for the speed grade
     - Across the portrait's height they missed the 1 ns crossing bound into the ``reg_clk`` flops by 70 ps, and repair after the tree resized 44,563 cells and added 8,047 buffers for them. Sign-off times them in ``shift`` (3 ns of a 10 ns cycle).
     - first trials (portrait-r1), and both modes pass at sign-off
   * - hold between the two clocks timed in the layout mode, as shift times it with both clocks in phase
     - The first layout missed hold in shift at FF by 0.01 ps from ``request_address[6]`` to ``access_address[6]``, a crossing that the layout mode had left untimed for hold.
     - portrait-r2 and later, with shift hold +5.2 ps at FF in portrait-r3

The placement's lead figures are round values. The tree gave the queue macros about 141 ps at SS and ``u_lht0`` 83 ps, so placement timed the writes into the queue macros about 40 ps more leniently and those into ``u_lht0`` 17 ps more strictly than the tree, and the macro inputs hold +91.4 ps at sign-off.

The macros, pins, outline, supply straps, tree plan and scan are those of portrait-r2, and no macro moved. The writes into the loop macros were met by timing the lead at placement rather than by moving the loop pairs, and the leads stay as the tree gives them.

Area
~~~~

Area is counted in points of the core. A point is 1% of the 19,594.6 µm² core, 195.9 µm², with cells, taps and macros counted as the utilization check counts them. The specification asks for 53%, the project's window caps the layout at 56%, and C0's cells would fill 54.2% of this core.

Release 1.3's layout placed at 53.57% and routed at 57.24%. Its area account (run portrait-a1) reads each stage database against A0's, whose placement fills 51.36% of A0's own core. The 2.21 points between the two placements come mostly from placement's transition repair.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - portrait-r2 against A0 at placement
     - µm²
     - points
   * - global placement's repair beyond what the final places need, added while the cells were still spreading
     - +265.0
     - 1.35
   * - transition repair that the final places need at 75 ps, against A0's 100 ps
     - +109.0
     - 0.56
   * - buffers and sizes on nets within the limit
     - +26.2
     - 0.13
   * - synthesized cells removed by placement
     - +21.6
     - 0.11
   * - restructured logic of A0's setup repair at placement
     - -31.0
     - -0.16
   * - port buffers, tie copies and the lockup latch
     - -0.5
     - 0.00
   * - synthesized netlist
     - +11.5
     - 0.06
   * - A0's core, 59.7 µm² larger
     -
     - 0.16
   * - total
     -
     - 2.21

On the settled places both layouts need about the same repair at 75 ps (658.2 µm² for the portrait and 666.7 µm² for A0), so the taller outline costs no transition repair. After placement, release 1.3's full setup repair after the tree added a net 183.1 µm² (0.93 point). It was set off by the writes into the loop macros, and most of it sized paths that already met. Its hold repair added 274.8 µm², against C0's 291 µm².

The slew at placement was compared with the routed layout on the nets that placement buffered and whose cells kept their sizes. On those estimated at 30 ps or more, the routed slew is 1.006 times the placement estimate at the median and 1.091 times at the 95th percentile, so 68.7 ps at placement stands for 75 ps routed on 95% of them.

The levers were given figures from the account before the next layout was run.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - lever
     - figure before the layout
     - portrait-r3
   * - transition repair before routing, set from the correlation (L1)
     - up to 2.3 points by repairing on settled places, about 1.4 points by placing at 100 ps and finishing at 75 ps, and about 0.2 point from a margin of 10% instead of 25% after the tree
     - placed 3.04 points lower, with 753.3 µm² of global placement's repair against 1,340.6 µm², and the tree stage's transition repair took back 0.39 point (115.5 µm² against 38.5 µm²)
   * - the training's writes into the loop macros (L2)
     - up to 0.93 point, the full setup repair after the tree
     - met by timing the leads at placement, so that setup repair after the tree changed -6.4 µm² against +183.1 µm² (0.97 point). The leads were not lowered.
   * - margin of 5% instead of 20% on global routes, with a repair on the routed layout
     - none, found in the trials
     - 0.8 point routed in the trials (54.6% in pz-e7, 53.8% in pz-e10). The layout of portrait-r3 took 3.4 µm² on global routes and one buffer after detailed routing.
   * - hold cells
     - not a lever, since they equal C0's
     - 313.3 µm² from the two hold repairs, against 274.8 µm² in portrait-r2, with the margins unchanged. The check counts 4,257 hold buffers, 4.01% of cell area.
   * - power and area recovery after routing
     - the last lever, 0.1 point in release 1.3's trials
     - not used

Routed, portrait-r3 stands 3.45 points under release 1.3's layout and level with A0's cells in this core.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - utilization
     - portrait-r2
     - portrait-r3
     - A0, in this core
   * - placed
     - 53.57%
     - 50.53%
     - 51.52%
   * - after the tree
     - 56.90%
     - 53.46%
     - 53.29%
   * - routed
     - 57.24%
     - 53.79%
     - 53.85%

The goal of 53% is not reached. The best layout, portrait-r3, routes at 53.8%, 0.8 point (about 155 µm²) over the goal and under C0's 54.2%. Five further attempts gave no usable gain (run portrait-t1). Repairing to the full 75 ps after the tree (pz-e11) routed at 53.7%, 0.1 point lower, with a target after the tree that the correlation does not support. A placement target of 150 ps (pz-e12) placed at 49.0% but stood at 53.9% after the tree, with -41.5 ps of setup that the limited repair could not close. Global placement keeping only its second repair pass (pz-e13) placed at 50.6% and missed setup by 104.3 ps after the tree. A lower price of period in placement (pz-e5 and pz-e6) gained nothing. Power and area recovery on the routed layout, the last lever, changed no cell (pz-e14). The rest is set by the locked limits. Transition repair holds 869 µm² (753.3 µm² at placement to 100 ps and 115.5 µm² after the tree to 67.5 ps), hold repair at 10 ps of uncertainty 313 µm² (1.6 points), and the clock tree 211 µm² (1.08 points).

Measured
~~~~~~~~

Run portrait-r3 is the signed-off layout, and run portrait-r2 was release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - plan
     - portrait-r2
     - portrait-r3
   * - latest flop or macro clock pin at SS, sign-off extraction
     - 295 ps
     - 294.3 ps (105.6 ps earliest)
     - 299.3 ps (106.0 ps earliest)
   * - the same with placement wires
     - 321 ps
     - 324.4 ps (112.7 ps earliest)
     - 334.9 ps (112.9 ps earliest)
   * - ``reg_clk`` flops at SS, flow's extraction
     - 12 ps past ``clk`` at FF
     - 322.1 to 323.2 ps
     - 336.7 to 337.4 ps
   * - macro clock lead at FF
     - at least 35 ps
     - at least 48.2 ps (``u_lht0``)
     - at least 45.0 ps (``u_lht0``)
   * - flush to prediction
     - A0's +84.5 ps less 10 to 20 ps
     - +79.3 ps
     - +44.5 ps
   * - worst setup at SS
     - at least 0 ps
     - +65.4 ps, ``rst_n`` to the queue's clock-gate enables
     - +44.5 ps, flush to prediction
   * - cells routed
     - about A0's 55,824
     - 60,382
     - 55,504
   * - utilization
     - 53.2%
     - 57.2%
     - 53.8%

The tree plan is unchanged, and the latest clock pin comes 5.0 ps later than in portrait-r2 with the sign-off's extraction. The worst setup path is now flush to prediction, from ``flush_qid[0]`` to ``u_lookup.pred_qid[2]`` (+44.5 ps at SS). It lost 35 ps against portrait-r2 and stands 20 ps under the plan's estimate, because the paths into the 19 prediction registers are no longer sized up by a full repair after the tree. The writes into the macros gained 16.5 ps. The run record of portrait-r3 compares every class of path with portrait-r2.

Spare cells
-----------

A production base must take a late fix in metal alone, and no layout before the portrait's base (P0) had spare cells. P0 is the portrait of ``bonito_bpu_portrait`` with spare cells added by the flow (``flow/spares.tcl``), in the same outline, pins, supply straps, macro places and tree plan as portrait-r3. Its metal steppings are made on its routed database by rewiring spares, with every cell and its place unchanged.

The rule that every cell serves the function governs the RTL and its synthesized logic, which hold no padding, and the equivalence proofs hold the layout to that logic. Spare cells belong to the layout, like taps and fill. They are counted in its utilization, they carry no function until a stepping wires them, and they are the only means of a fix that keeps the base layers. The withdrawn compact derivative ruled spares out under that rule (design review, D4), and that reading no longer applies.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - plan
   * - cluster
     - two inverters, two NAND2, two NOR2, one each of AOI22, OAI22, AO21 and OA21, two BUFx4, one SDFHx1, one tie-high and one tie-low cell, 15 cells on two rows (2.646 and 3.186 µm long), 1.575 µm²
   * - sizes
     - drive 1, since the xp33 and xp5 gates rise in 74 to 136 ps into 15 µm of wire at SS, over the 75 ps limit, where AOI22x1 takes 57 ps and AO21x1 50 ps (design review, E2). The library has no OA21x1, so the OA21 is the x2. The BUFx4 pair drives a net across several tiles. All take the flops' flavour (LVT).
   * - grid
     - the core cut into 7 × 12 tiles of 15.61 × 14.94 µm, one cluster at each tile's centre, on the centre's row and the row above
   * - keep-out
     - the macros with their 2 µm halo and the pin channels. A tile whose centre meets the keep-out takes the nearest point inside it where the cluster fits clear of it, on a grid of 0.432 µm and one row. A tile without such a point gets no cluster.
   * - count
     - 84 tiles, 69 clusters (14 of them moved by 1.7 to 6.9 µm), 1,035 cells
   * - area
     - 108.7 µm², 1.35% of P0's routed cell area and 0.55 point of the core
   * - reach
     - a tile's half diagonal, 10.8 µm, for cells in the open rows. The channels between facing pattern macros run 33.6 µm deep under the north edge and take no cluster, so cells there are held to that depth.
   * - flops
     - D on the cluster's tie-low cell, clock from ``clk`` ahead of the tree, scan enable from ``scan_en``. The stitcher puts them on the eight chains by place, like every other ``clk`` flop, so the chains stay balanced. None is clocked by ``reg_clk``.

The spares are placed after global placement and before the chains are stitched, are fixed, and every later step legalizes the logic around them. The gates, buffers, ties and tie nets are kept from repair and resizing. The spare flops are left free, because the tree builder stops on a flop kept from change (design review, E3), and the tree hangs them on ungated leaves as sinks of ``clk``. Each spare records where the script placed it and the point of its cluster.

``make checks-portrait`` runs the spare check (``scripts/check_spares.tcl``) on the routed P0. It holds the count of every spare type to the plan, every spare fixed at its recorded place on its cluster's two rows, every spare input on its own cluster's tie cells and every gate output unloaded, every spare flop on an ungated ``clk`` leaf and on a chain, the spares' dont-touch marks, and the distance from every standard cell to the centre of its nearest cluster, at most 15 µm in the open rows and 33.6 µm in the channels and halos. Each item fails on a bad input of its own (``make check-spares-case``).

P1 stepping
-----------

P1 is the first metal stepping of P0. It lowers the loop override threshold to a confidence of 8 under a new register OVERRIDE at 0x009 (reset 1), and its ID revision is 0x03 (interface specification, Early loop override). Its RTL and bench are patches over C0's (``eco/p1_rtl.patch``, ``eco/p1_tb.patch``), and its level ``bonito_bpu_portrait_p1`` keeps the portrait's limits. ``make p1`` makes it on P0's routed database with every cell and its place unchanged.

The change
~~~~~~~~~~

The change is written on P0's netlist in ``eco/p1_change.tcl``, in terms of P0's nets. The patch that the functional ECO tool computes between P0's netlist and P1's synthesized one copies P1's synthesized cones, 34 cells that map onto 64 spare gates, so the change was written from the RTL instead:

- a slot decided at confidence 15 stays decided, so each slot's decide term becomes P0's term OR the new term OVERRIDE & CTRL[1:0] & hit & active & confidence bit 3, taken at the input of ``u_lookup.f4_decide[k]``;
- OVERRIDE's decode takes FREEZE's terms for address bits 9 to 4 and P0's term for bit 1 clear and bit 0 set, with bits 3 and 2 read at their flops, and its next state is set by ``rst_n`` and loaded from the held write-data bit 0 on a write;
- read-data bit 0 takes an OR term for reads of ID (the revision's new low bit) and of OVERRIDE.

That is 23 cells of the library, mapped by synthesis onto 34 spare gates (8 NAND2, 9 NOR2, 9 inverters, 5 AO21, 2 OA21 and an OAI22) and one spare flop for OVERRIDE. The register proofs of the routed P1 against its patched RTL check the change. The change names P0's nets as synthesis and placement named them, so a P0 synthesized anew needs its names read again. The decode terms, the held write strobe and data bit, the pending flag and the reset branch were found by the function of each net over the register flops, and the five endpoints and the lookup's flops are named by their registers.

The nets that P1 rewires cannot be rerouted under M6 once they reach M6 or M7. P0's route stage therefore keeps the nets on the D pins of ``u_lookup.f4_decide[3:0]`` and ``u_registers.acknowledge_data[0]``, and the outputs of the lookup and register flops that the change reads, on M2 to M5 (``flow/settings/portrait/route.tcl``). Laid out without that, P0 put the decide net of slot 0 on M7.

The ECO
~~~~~~~

``flow/eco_spares.py`` maps the change onto the free spares and writes the rewiring for the layout:

- each mapped gate takes the free spare of its type nearest to the middle of its connections, in two passes, and in the second each input of P0 is read from the copy of its net, behind buffers and inverters, whose driver lies nearest the spares that read it and has room under the transition limit at the new length;
- a net of P0 with wiring on M6 or M7 is never tapped, since that would change those masks, and is read from a copy below them (the held data bit 0, ``confidence`` bits 0 and 2 of slot 0);
- P0's nets of 30 to 64 ps (SS) can take only a few micrometres of new wire from a gate of drive 1, at about 3 ps/um. A tap that would pass 72 ps at the driver goes behind a spare BUFx4 next to it, and a spare gate drives at most two loads within 20 µm itself;
- a round whose routed layout still has a net of P0 over the limit at its driver is run again, with that net split behind a spare buffer that then takes P0's own loads as well. The split nets take the nearest free buffers first, since their drivers reach no farther one, and a net of the change itself that passed the limit goes behind a spare buffer next to its spare.

``flow/eco_p1.tcl`` rewires the spares and the five endpoints, moves their inputs off the ties, and takes out the wires of every net that lost or gained a pin. It stops if any of them has wiring on M6 or M7. ``flow/held_route.py`` and ``flow/held_route.tcl`` then route those nets on M2 to M5 in a scratch session in which every other net is a special net with its own shapes, and splice the new wires into the DEF, so that no other net moves on any layer. ``flow/p1_final.tcl`` reads the spliced DEF, times it with the extraction at SS and FF and writes the database.

The first round left five nets of P0 over the limit and the second one more, and the third, with the six split, met the limit everywhere with 18 spare BUFx4. The figures are in the run record of P1.
