Bonito-BPU interface
====================

Bonito-BPU predicts the conditional branches of one 32-byte fetch block per cycle. A request carries the block address and a mask of the instruction positions that hold a conditional branch. The prediction (up to four directions) is presented five cycles later with the queue ID of the block. The branch unit later retires each block in order with its outcomes, and flushes a block whose direction was wrong. A register port on its own clock gives control, status, error and event counts.

All times are counted in cycles of ``clk``. A port is sampled at the rising edge that ends the cycle. "Cycle *c*" below is the cycle in which an input is presented, and an output that depends on it appears in a later cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz (1066.67 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, shared with the fetch unit
   * - ``fetch_valid``
     - in
     - 1
     - ``clk``
     - a request is presented
   * - ``fetch_addr``
     - in
     - 43
     - ``clk``
     - block address (bits 47:5 of the byte address)
   * - ``fetch_mask``
     - in
     - 8
     - ``clk``
     - bit *i* set: instruction *i* of the block is a conditional branch on the fetch path
   * - ``fetch_ready``
     - out
     - 1
     - ``clk``
     - the block takes a request in this cycle (from a flop)
   * - ``pred_valid``
     - out
     - 1
     - ``clk``
     - a prediction is presented
   * - ``pred_qid``
     - out
     - 6
     - ``clk``
     - queue ID of the predicted block
   * - ``pred_slots``
     - out
     - 4
     - ``clk``
     - bit *k* set: slot *k* holds a branch
   * - ``pred_taken``
     - out
     - 4
     - ``clk``
     - predicted direction of each slot (1 is taken)
   * - ``pred_loop``
     - out
     - 4
     - ``clk``
     - the slot's direction was decided by the loop predictor
   * - ``retire_valid``
     - in
     - 1
     - ``clk``
     - a block retires
   * - ``retire_qid``
     - in
     - 6
     - ``clk``
     - queue ID of the retiring block
   * - ``retire_slots``
     - in
     - 4
     - ``clk``
     - bit *k* set: the branch of slot *k* was executed
   * - ``retire_taken``
     - in
     - 4
     - ``clk``
     - outcome of each executed slot
   * - ``flush_valid``
     - in
     - 1
     - ``clk``
     - the branch unit redirects the fetch path
   * - ``flush_qid``
     - in
     - 6
     - ``clk``
     - queue ID of the block in which the fetch path was redirected
   * - ``flush_slot``
     - in
     - 2
     - ``clk``
     - the slot whose direction is corrected
   * - ``flush_taken``
     - in
     - 1
     - ``clk``
     - the resolved direction of that slot
   * - ``flush_correct``
     - in
     - 1
     - ``clk``
     - 1 when the direction of ``flush_slot`` is corrected, 0 for a redirect that corrects no direction
   * - ``flush_slots``
     - in
     - 4
     - ``clk``
     - bit *k* set: slot *k* stays in the block
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - synchronous reset of the ``reg_clk`` side, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data while ``reg_ack`` is high, zero otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable (0 in functional operation)
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every ``pred_*`` output is zero in a cycle in which ``pred_valid`` is low. The queue depth *D* is the parameter ``QUEUE_DEPTH`` (38, legal 32 to 64). Queue IDs run from 0 to *D*-1 and wrap from *D*-1 to 0.

Lookup
------

A request is accepted in a cycle in which ``fetch_valid``, ``fetch_ready`` and ``rst_n`` are all high. A request presented in any other cycle is not a transfer and is not seen by the block.

The fetch unit marks the conditional branches from the instruction at which it enters the block to the end of the block, or to the first unconditional transfer that it predicts in the block. Slot *k* (0 to 3) is the *k*-th set bit of ``fetch_mask`` counted downwards from bit 7, so slot 0 is the last marked branch and a higher slot comes earlier in program order. A block entered in the middle therefore keeps the slot numbers of the branches after its entry point. A slot is active when the mask has more than *k* bits set. A mask with more than four bits set predicts its last four branches, and the earlier ones get no slot. A mask of zero gives a prediction with no active slot.

The prediction of a request accepted in cycle *a* is presented in cycle *a* + 5 with ``pred_valid`` high, unless a flush squashed the request before then (see Flush). ``pred_slots`` has bit *k* set for each active slot. ``pred_taken`` and ``pred_loop`` are zero for inactive slots.

Hashes
~~~~~~

The block tag *T* is a 32-bit hash of the address *A* = ``fetch_addr``. Two requests are copies of one block when their tags are equal.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - block tag *T*
     - *A*\ [31:0] XOR {21'b0, *A*\ [42:32]}
   * - history table bank and row
     - bank *T*\ [0], row *T*\ [7:1]
   * - history table tag
     - *T*\ [31:8] (24 bits)
   * - loop table row (in the table of each slot)
     - *T*\ [4:0]
   * - loop table tag
     - *T*\ [31:6] (26 bits)
   * - pattern row for history *h* (10 bits)
     - *h*\ [7:1] XOR {*h*\ [9:8], 5'b0} XOR *T*\ [14:8]
   * - pattern column
     - {*T*\ [3:0], *h*\ [0]}
   * - pattern index *P*
     - {row, column} (12 bits), the counter at bits 2·column+1 and 2·column of the row

History bit 0 is the most recent outcome. A history is shifted by an outcome *d* as {*h*\ [8:0], *d*}.

Tables
~~~~~~

Each slot *k* has its own pattern table (4,096 two-bit counters), its own loop table (32 entries) and its own history in the history table row. A history table row holds a 24-bit tag and four 10-bit histories, one for each slot. A loop entry holds a valid bit, a 26-bit tag, a 10-bit trip count, a 4-bit confidence, a 4-bit age and an exit direction. Beside each loop entry the block keeps a 10-bit retired iteration count *R* and a generation bit *G*.

Source state
~~~~~~~~~~~~

For each slot a lookup needs a history *H* and an iteration count *I*. They are taken from the youngest older copy of the block while that copy is still held in the queue, and otherwise from the tables.

For a request accepted in cycle *a*, let *b* be the youngest request with the same tag that was accepted before *a* and not squashed by a flush of cycle *a* - 1 or earlier. If *b* exists and has not been freed before cycle *a* + 1 (it has not retired, or it retired in cycle *a* - 2 or later), then for each slot *k*:

- if slot *k* of *b* is on the path, *H* = *b*.\ *H*\ :sub:`k` shifted by *b*.dir\ :sub:`k`, and *I* = 0 when *b*.dir\ :sub:`k` equals *b*.exit\ :sub:`k`, else *b*.\ *I*\ :sub:`k` + 1 (held at 1023);
- if slot *k* of *b* is active but not on the path, *H* = *b*.\ *H*\ :sub:`k` shifted by 0, and *I* = *b*.\ *I*\ :sub:`k`;
- otherwise *H* = *b*.\ *H*\ :sub:`k` and *I* = *b*.\ *I*\ :sub:`k`.

A slot of *b* is on the path when it is active and no active slot of *b* with a higher number (earlier in program order) has direction 1. Every active slot thus records exactly one history bit per block, its direction on the path and 0 behind a taken slot, and training records the same bits when the prediction was right. Here *b*.\ *H*\ :sub:`k` and *b*.\ *I*\ :sub:`k` are the values that *b* itself used, *b*.exit\ :sub:`k` is the exit direction of the loop entry that *b* read (whether it hit or not), and *b*.dir\ :sub:`k` and the active slots of *b* are those of its own prediction, changed by every flush of *b* (see Flush).

Otherwise *H* is the history of slot *k* in the history table row when the row's tag equals *T*\ [31:8], else zero, and *I* is the retired count *R* of loop entry (*k*, *T*\ [4:0]).

Direction
~~~~~~~~~

For each active slot *k*:

- the pattern direction is bit 1 of the counter at index *P* (from *H*) in pattern table *k*;
- the loop entry (*k*, *T*\ [4:0]) hits when it is valid and its tag equals *T*\ [31:6]; its direction is the exit direction when *I* + 1 equals the trip count (compared in 11 bits), and the opposite direction otherwise;
- the slot is loop-decided (``pred_loop``) when the entry hits, its confidence is 15 (at least 8 on P1 while OVERRIDE bit 0 is 1), and CTRL enables both prediction and loop override;
- the direction is 0 when CTRL disables prediction, the loop direction when the slot is loop-decided, and the pattern direction otherwise.

Every active slot is predicted, including a slot behind a slot predicted taken.

Table visibility
~~~~~~~~~~~~~~~~

A request accepted in cycle *a* sees every training of a retirement in cycle *a* - 2 or earlier in the history table, the loop tables and the *R* and *G* bits, and every training of a retirement in cycle *a* or earlier in the pattern tables. It sees no later training. Training never delays a lookup, so a block looked up and retired in every cycle keeps one lookup per cycle.

Queue and flow control
~~~~~~~~~~~~~~~~~~~~~~

Each request gets a queue ID when it enters the lookup pipeline. The first request after a reset gets ID 0. Every later request gets the ID after that of the youngest request accepted before it that a flush of an earlier cycle has not squashed. IDs of squashed requests are therefore given again.

A block holds its ID from the cycle after its acceptance until its training ends, three cycles after its retirement. The occupancy *O*\ (*c*) counts the requests accepted in cycle *c* - 2 or earlier that neither a flush of cycle *c* - 2 or earlier has squashed nor training has freed before cycle *c* (a block retired in cycle *r* counts up to cycle *r* + 3).

``fetch_ready`` is high in cycle *c* + 1 exactly when ``rst_n`` was high in cycle *c*, the table clear has ended (see Reset), and *O*\ (*c*) is at most *D* - 3. The queue can then take every request already in the pipeline. STATUS reports *O*.

Retirement
----------

A retirement in cycle *r* names the oldest block not yet retired. The block takes one retirement in every cycle. ``retire_slots`` marks the slots that were executed. A bit set for a slot that is not active in the block (as its flushes have left it) is ignored.

In cycle *c* the in-range blocks are those from the retire pointer (the oldest block not retired before cycle *c*) to the youngest block whose prediction was presented before cycle *c* and that no legal flush of an earlier cycle has squashed. A retirement is legal when ``retire_qid`` is the retire pointer and that block is in range. A legal retirement advances the retire pointer, increments TRAININGS, and trains the tables with the block's saved state and the port's outcomes. Training ends at the end of cycle *r* + 3, when the block's ID is freed. An illegal retirement is ignored and sets ERROR bit 0.

Training
~~~~~~~~

With training enabled in CTRL, a legal retirement of block *b* does the following. The active slots of *b* are those that every flush of *b* up to and including the cycle of the retirement has left. An active slot whose ``retire_slots`` bit is set is executed, with ``retire_taken`` bit *k* as its outcome *t*.

History table: the row of *b* is written with tag *T*\ [31:8] and, for each slot, *b*.\ *H*\ :sub:`k` shifted by *t* if the slot was executed, shifted by 0 if it is active and was not executed, and *b*.\ *H*\ :sub:`k` if it is not active. The row is written even when no slot was executed.

Pattern tables: for each executed slot the counter at *b*'s index *P*\ :sub:`k` is written with *b*'s counter as read at its lookup, incremented when *t* is 1 and decremented when *t* is 0, saturating at 3 and 0.

Loop tables, for each executed slot, with the entry that *b* read (its trip count, confidence, hit, exit direction and age as read at *b*'s lookup), the generation bit that *b* read, and the current *R* and *G* of entry (*k*, *T*\ [4:0]):

- When *b* hit and its generation bit equals *G*: if *t* differs from the exit direction, *R* is incremented (held at 1023). Otherwise the loop has exited, *R* becomes 0, and the entry is written valid with the tag and the fields below.

  ====================================  ======================  ===================================  =====================================  ============================
  case                                  trip count              confidence                           age                                    exit direction
  ====================================  ======================  ===================================  =====================================  ============================
  *R* is 0                              0                       0                                    read age - 1 (held at 0)               opposite of the read one
  *R* + 1 equals the read trip count    read                    read confidence + 1 (held at 15)     15                                     read
  any other                             *R* + 1 (held at 1023)  0                                    read age - 1 (held at 0)               read
  ====================================  ======================  ===================================  =====================================  ============================

  An exit with *R* at 0 means that the exit direction came twice without an iteration between, so the entry has taken the body's direction for the exit (a loop met first at a body iteration). The entry is turned round, and *G* toggles, so that blocks which read the old exit direction no longer train it. An entry whose trip count does not repeat loses age at each exit, so that the mispredictions of other blocks can replace it.
- Otherwise, when *t* differs from *b*'s presented direction of the slot and the generation bit that *b* read equals *G*: if the read age is 0, the entry is replaced (valid, tag *T*\ [31:6], trip count 0, confidence 0, age 15, exit direction *t*), *R* becomes 0 and *G* toggles. If the read age is not 0, only the entry's age is written, as the read age - 1.
- Otherwise the loop entry, *R* and *G* are unchanged.

Because training uses the values that *b* read at its lookup, two trainings of one entry close together both start from the values read by their own lookups. Trainings are applied in retirement order, and *R* and *G* are always current. A block that read an entry before it was replaced carries the old generation bit, so neither its hit nor its miss trains the new owner's entry. Because a block that reads the new generation is looked up, and so retires, after every block that read the old one, *G* cannot toggle back while an old owner's block is still queued.

With training disabled, a legal retirement advances the retire pointer, increments TRAININGS and frees the ID, and writes no table, *R* or *G*.

Flush
-----

The branch unit flushes every redirect of the fetch path inside a block in flight: a wrong direction, a wrong target and an exception alike. Without a flush the blocks behind the redirect are never retired, and the queue fills.

A flush in cycle *c* is legal when ``flush_qid`` names an in-range block (as for a retirement, with the retire pointer as it stood before a retirement in the same cycle). A legal flush of block *q*:

- squashes every request accepted in cycle *c* or earlier that is younger than *q*, and none accepted later;
- when ``flush_correct`` is 1, sets the direction of slot ``flush_slot`` of *q* to ``flush_taken``;
- makes every slot of *q* whose ``flush_slots`` bit is clear inactive;
- forces every ``pred_*`` output to zero in cycle *c* + 1;
- increments FLUSHES.

The request accepted in cycle *c* + 1 gets the ID after *q* and is predicted normally. A prediction presented in cycle *c* belongs to the squashed path. A squashed request is never presented after cycle *c*. A flush changes no table. Of the values that training of *q* uses it changes only the active slots. An illegal flush is ignored and sets ERROR bit 1.

``flush_slots`` keeps in *q* the slots up to the redirect in program order, and the slots behind a taken branch that the fetch unit does not request again. Slots that the fetch unit requests again, in the same block entered after the redirect point, must be left out, so that every executed branch is recorded in one block only. The usual cases are:

.. list-table::
   :header-rows: 1

   * - redirect in block *q*
     - ``flush_correct``
     - ``flush_taken``
     - ``flush_slots``
   * - slot *j* resolved not taken, fetch goes on in the same block
     - 1
     - 0
     - slot *j* and the active slots above it
   * - slot *j* resolved taken, target outside the block
     - 1
     - 1
     - every active slot (the slots below *j* then record 0)
   * - slot *j* resolved taken, target later in the same block
     - 1
     - 1
     - slot *j*, the slots above it and the skipped slots
   * - wrong target of a jump after the last slot
     - 0
     -
     - every active slot
   * - exception or unpredicted jump ahead of slot *j*
     - 0
     -
     - the active slots above *j*

The branch unit flushes only blocks whose prediction was presented at least two cycles earlier. Blocks presented in cycle *c* - 1 are in range as well.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup and training of one table row in one cycle
     - the table visibility rule decides, the row never blocks either
   * - retirement and flush of the same block in one cycle
     - both legal; the block is trained, younger blocks are squashed
   * - retirement and flush of different blocks in one cycle
     - both legal when in range; the flush range starts at the retire pointer before that retirement
   * - flush of a retired block
     - illegal, ERROR bit 1
   * - flushes in consecutive cycles
     - the second is checked against the range that the first has left, so a flush of a block that the first squashes is illegal
   * - flushes of one block in different cycles
     - each is legal while the block is in range, and each clears its own ``flush_slots`` from the active slots
   * - flush in the cycle of a request
     - the request is squashed
   * - flush in the cycle of a prediction
     - the prediction is presented and belongs to the squashed path
   * - retirement or flush outside its range, or while the queue is empty
     - ignored, sticky ERROR bit

Reset
-----

``rst_n`` resets the lookup pipeline, the queue, the retire pointer, *R*, *G*, the registers (CTRL, ERROR, counters) and the ``clk`` side of the register handshake. From the cycle after the first edge that samples ``rst_n`` low, ``fetch_ready`` and every ``pred_*`` output are zero. Retirements and flushes presented while ``rst_n`` is low are ignored and set no error.

After ``rst_n`` rises the block clears its tables. Let *s* be the first cycle with ``rst_n`` high. In cycles *s* + 1 to *s* + 128 every row of the history, pattern and loop tables is written: history rows with zero, every pattern counter with 1 (weakly not taken), every loop entry with zero (invalid, age 0). ``fetch_ready`` is first high in cycle *s* + 129, and STATUS bit 0 (clear done) is set from then on. A retirement or flush before the first lookup is outside its range.

``reg_rst_n`` resets only the ``reg_clk`` side of the handshake. See Register port.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` rises. It then lowers ``reg_req``, and ``reg_ack`` falls a few cycles later. A new request may be raised once ``reg_ack`` is low. ``reg_rdata`` holds the read data while ``reg_ack`` is high and is zero otherwise. A write returns zero read data.

Every access is performed once in the ``clk`` domain. A transfer needs ``reg_rst_n`` high. No access is performed while ``rst_n`` is low. An access that the ``clk`` side performed before the first edge that samples ``rst_n`` low can still be acknowledged within four ``reg_clk`` cycles of that edge. From the cycle after the first ``reg_clk`` edge that samples ``reg_rst_n`` low, ``reg_ack`` and ``reg_rdata`` are zero. After ``reg_rst_n`` the ``reg_clk`` side forwards no new request for three ``reg_clk`` cycles and then only once the synchronized acknowledge reads low, so that an acknowledge still in the synchronizer cannot answer it. ``reg_ack`` answers only a forwarded request, and a request raised in the first cycle with ``reg_rst_n`` high, or later, is performed once and then acknowledged. A write that the ``clk`` side performed before ``reg_rst_n`` stands, and one that it had not yet seen is lost. ``reg_req`` is ignored while ``reg_rst_n`` is low. A requester reset with ``reg_rst_n`` withdraws the cut request, and ``reg_req`` high in the first cycle with ``reg_rst_n`` high raises a new access. When ``rst_n`` is asserted during an access, the ``clk`` side forgets it, and performs it after ``rst_n`` rises if ``reg_req`` is still high.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4250_5501 (A0, B0), 0x4250_5502 (C0, P0), 0x4250_5503 (P1)
     - block identifier 0x425055, revision in bits 7:0
   * - 0x001
     - CTRL
     - RW
     - 0x7
     - bit 0 prediction enable, bit 1 loop override enable, bit 2 training enable
   * - 0x002
     - STATUS
     - RO
     -
     - bit 0 clear done, bits 14:8 occupancy *O*
   * - 0x003
     - ERROR
     - RW1C
     - 0
     - bit 0 retirement outside its range, bit 1 flush outside its range
   * - 0x004
     - LOOKUPS
     - RO
     - 0
     - accepted requests
   * - 0x005
     - FLUSHES
     - RO
     - 0
     - legal flushes
   * - 0x006
     - OVERRIDES
     - RO
     - 0
     - predictions presented with any ``pred_loop`` bit set
   * - 0x007
     - TRAININGS
     - RO
     - 0
     - legal retirements
   * - 0x008
     - FREEZE
     - RW
     - 0
     - C0, P0 and P1: bit 0 freezes the four counters
   * - 0x009
     - OVERRIDE
     - RW
     - 0x1
     - P1 only: bit 0 lowers the loop override threshold to 8 (section Early loop override)

Unlisted bits read zero. Other addresses read zero, ignore writes and are acknowledged. On A0 and B0 that includes 0x008, and on every revision before P1 0x009, so software that runs on several can test the revision in ID before it relies on FREEZE or OVERRIDE. The counters are 32 bits wide and wrap. ERROR takes an illegal retirement or flush of cycle *c* in cycle *c* + 2, and such an event wins over a clear of the same bit in that cycle. A read returns the value of some cycle between the request and the acknowledge, so counts and STATUS are exact only when the block is idle or the counters are frozen. CTRL must be written while no request, retirement or flush is in flight, because a block in flight may see either value. Blocks that wait in the queue for their retirement are not in flight in this sense. Each keeps the prediction it was presented with, and its retirement trains with the training enable in force when it retires.

Event counters
~~~~~~~~~~~~~~

A counter takes each of its events a fixed number of cycles after the event's cycle, and its value in cycle *d* counts the events that it took before cycle *d*.

.. list-table::
   :header-rows: 1

   * - counter
     - event in cycle *c*
     - taken in cycle
   * - LOOKUPS
     - request accepted (``fetch_valid`` and ``fetch_ready`` high)
     - *c* + 2
   * - FLUSHES
     - legal flush
     - *c* + 2
   * - OVERRIDES
     - ``pred_valid`` high with any ``pred_loop`` bit set
     - *c* + 1
   * - TRAININGS
     - legal retirement
     - *c* + 2

Counter freeze (C0)
~~~~~~~~~~~~~~~~~~~

While FREEZE bit 0 is 1, no counter changes, and the events that the counters take in those cycles are never counted. Every FREEZE write takes effect in one cycle *f* inside its window, from the first cycle in which ``reg_req`` is high to the cycle in which ``reg_ack`` rises. FREEZE holds its new value from cycle *f* on, and *f* is the same cycle for all four counters. So a counter frozen by a write with cycle *f* holds the events that it took before *f*, and after an unfreeze with cycle *u* it counts again the events that it takes from *u* on.

FREEZE may be written at any time, also while requests, retirements and flushes are in flight. Its other bits ignore writes and read zero. ``rst_n`` clears it with the other registers. A typical sequence writes 1 to FREEZE, reads the four counters, which are then consistent with one another, and writes 0.

Early loop override (P1)
~~~~~~~~~~~~~~~~~~~~~~~~

P1 lets a loop entry decide its slot once the entry's confidence reaches 8, where the earlier revisions wait for 15. The register OVERRIDE selects the rule, and ID reads 0x4250_5503. The portrait's base P0 has the function of C0 and reads 0x4250_5502.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x009
     - OVERRIDE
     - RW
     - 0x1
     - bit 0 early override

While OVERRIDE bit 0 is 1, a slot is loop-decided when its loop entry hits, its confidence is at least 8, and CTRL enables both prediction and loop override. While bit 0 is 0, the confidence must be 15, as in Direction. Only this threshold changes. Training still counts the confidence up to 15, and a loop-decided slot takes the loop direction and is counted in OVERRIDES as before.

OVERRIDE must be written under the same rule as CTRL (see Register port). Its other bits ignore writes and read zero. ``rst_n`` sets bit 0 with the other registers.

On A0, B0, C0 and P0, 0x009 reads zero and ignores writes. Software therefore reads ID first and uses OVERRIDE only when the revision is 0x03. To keep the rule of the earlier revisions on P1, it writes 0 to OVERRIDE after every ``rst_n``.

Scan
----

In the functional mode ``scan_en`` is 0 and ``scan_out`` is zero in the RTL. The eight chains are stitched after placement (see the plan).

Limitations
-----------

The following behaviour is specified as it stands and is known to cost prediction accuracy or to bound the use of the block.

- ``rst_n`` must be held low for at least three cycles. With a shorter pulse, a table write of a training still in flight and the first write of the clear can fall in one cycle, and their order is not specified.
- Both clocks must run while ``reg_rst_n`` is low, because the handshake's synchronizers clear themselves from the request and have no reset of their own. A pulse of one ``reg_clk`` cycle is enough. The handshake is correct for a ``clk`` at least twice as fast as ``reg_clk``, which the specified 937.5 MHz and 200 MHz meet.
