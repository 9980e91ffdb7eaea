Cordoba-FDB design review
=========================

The plan was reviewed against the requirements before any design work, by reading alone: ordinary
traffic worked cycle by cycle, limits, errors and mode changes, and a recomputation of the
budgets. Only faults shown by a failing case were kept. A second reading of the plan later added
R12 to R15. Every fix below is built into the specification and the RTL. The last column names
the bench run (``test=NAME``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Latency came out at 13 cycles. A fakeram captures its inputs on its own edge, so the
       compare lands one edge after the stage that was meant to hold it, and the group read adds
       another.
     - high
     - Pipeline recounted with each SRAM capture as an edge. Hit select drives the group SRAM pin
       registers, and the group row is registered after a 4:1 select. 11 cycles.
     - every run checks each result at exactly 11 cycles; FIGURE latency_cycles in test=workload
   * - R2
     - Read-backs or status reads in every reserved slot keep the group stage busy, so a
       link-down is never cleared. A dump of 2,048 key rows delays repair past 40,000 cycles.
     - high
     - Each group memory is swept on its own in every cycle in which no request accesses it.
       Key, result and status operations, misses and direct hits leave all four free. A group
       row read-back still takes its memory. With lookups of group memory k in the other cycles,
       read-backs of memory k in more than about one reserved slot in four slow its sweep past
       the limit, and read-backs in every slot stop it. This part is not fixed and stands in
       signoff/pending as repair_readback.
     - test=starve (group memory 0 free only in the reserved slot, which carries status reads and
       read-backs of other memories); ``make repair-readback`` (read-backs in every slot and in
       one in 2, 3 or 4), which fails on the part not fixed
   * - R3
     - A core reset in mid-sweep restarted both FIFO pointers, so queued events were lost and a
       leaf stayed live in the rows not yet swept.
     - high
     - Only the event reset clears the FIFO pointers. Entries leave the FIFO only when their
       batch ends, and an interrupted batch restarts at row 0.
     - test=core_reset
   * - R4
     - A group-row write from the control plane's stale copy brings back a leaf that was already
       swept, since the SRAM has no write mask.
     - high
     - While a batch is active, every group-row write has the batch's leafs cleared from its live
       mask. A write after the batch ends is stored as written.
     - test=repair (group writes during and after a batch, writes next to the sweep pointer)
   * - R5
     - 13 events on consecutive evt_clk cycles overflowed the FIFO and batch, and events 5 to 8
       finished near 24,576 cycles, not 16,384.
     - high
     - evt_ready added on the east edge. Entries stay in the FIFO until their batch ends, and a batch
       takes the four oldest. A batch of one can leave seven events behind it, so an event waits
       at most three sweeps, 28,426 cycles (the interface document, Repair).
     - test=repair (24 events against evt_ready back-pressure, each within its bound)
   * - R6
     - A request at the first edge after core_rst_n rises was cleared by the still-active
       internal reset and gave no result.
     - medium
     - The interface document states the first edge at which each port accepts (see R14).
     - test=core_reset, test=evt_reset
   * - R7
     - The key parity check had no data, because the compare included the parity bit and a
       corrupted key simply missed with res_perr low.
     - medium
     - Compare on 63 bits (valid, bd, MAC). The parity of every key of both buckets is checked
       beside the compares.
     - test=basic (a key, a result entry and a group row with a flipped bit)
   * - R8
     - A lookup after a read-back returned the old row on res_data, because the read-back
       registers were gated.
     - medium
     - The res_data output register is not gated and loads zero for every result that is not a
       read-back or status read.
     - every run checks res_data on every result
   * - R9
     - The macro row needed 569.8 um against a 562.7 um core, with a 15 um event column at the
       east end.
     - medium
     - The event FIFO moves into the south strip, the west region to 30 um, halos to about 1 um.
       The core is sized from the first synthesis' area.
     - floorplan stage and its CI check (core width, channel widths, macro positions)
   * - R10
     - The 620 ps stage rule ignored the SRAM's clock-to-output. A stage launched by an SRAM with
       620 ps of logic needs 923 ps, over B0's period.
     - medium
     - SRAM-launched stages get 420 ps after the SRAM's 240 ps. Group parity and member select
       move to edge 10, member-index reduction to edge 3, and CRC-32 may span edges 2 and 3.
     - placed timing at SS per stage, and at B0's period, in the placement run records
   * - R11
     - The plan's throughput figure was per cycle, the bench figure per 1,000 cycles.
     - medium
     - Stated as 933.4 lookups per 1,000 cycles throughout.
     - FIGURE lookups_per_kcycle in test=workload
   * - R12
     - Events A to D form the active batch when evt_rst_n pulses. The FIFO is emptied, the
       batch sweeps on, and events E to H are accepted. When the batch ends it releases four
       entries, which are now E to H, so they are never swept. With two new events the read
       pointer would pass the write pointer.
     - high
     - The batch's leafs live in core registers. An event reset during a batch marks it, and a
       marked batch releases no FIFO entry when it ends. E to H form the next batch.
     - test=evt_reset (full FIFO under an active batch, new events during its sweep)
   * - R13
     - The synchronizer output falls asynchronously but feeds synchronous resets. A fall just
       before a core_clk edge changes the D input of an SRAM's enable or write register inside
       its setup window, which can corrupt a row that a core reset must keep.
     - high
     - Two plain flops follow each reset synchronizer, so the internal reset starts and ends on
       a clock edge. The interface document restates the edges.
     - test=core_reset (tables checked after resets in mid-traffic); sign-off's crossings check
       of the reset synchronizers, once the layout is signed off
   * - R14
     - core_rst_n rises inside the recovery window of edge 1, the first synchronizer flop
       resolves late, and the internal reset ends one edge later than promised. A request sent
       at the promised edge is dropped, and a requester that counts results hangs.
     - medium
     - Requests are taken from edge 6 after the rise, one edge after the latest release. Edge 5
       is forbidden, edges 1 to 4 are ignored. evt_ready gives the event port its own handshake.
     - test=core_reset and test=evt_reset, with the release at phases from 0.05 to 0.9 of a cycle
   * - R15
     - A group row with a corrupted member had its parity regenerated by a sweep that cleared
       another member's live bit, so the error vanished and flows went to the wrong leaf with
       res_perr = 0.
     - high
     - The sweep and the write filter invert the stored parity bit once per live bit cleared
       and never compute parity from the row.
     - test=repair (sweeps and filtered writes of rows with bad parity)

Checked and found sound in the same readings: field widths (64-bit keys, 128-bit result and group
rows), the capacity of 8,192 entries, the bucket-to-SRAM mapping, write-then-lookup ordering in
every SRAM, the dual-hit rule, the SLOTS = 4 arithmetic, member precomputation and wrap, the west
pin pitch (686 pins at about 0.2 um), south-strip track supply, and wire delay over 250 to 380 um.

Review of the first full pass
-----------------------------

The records of A0's first signed-off layout (run ``eco3-a0-1``) were read against the plan, and a
reviewer with no part in the work then read the new floorplan and clock plan with the
specification and the requirements. C1 to C6 come from the first reading, R16 to R21 from the
second.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The die was 565.92 x 141.48 um (80,066 um2) against the 77,700 um2 of the outline at 50%
       and 4:1. The 15 um channels hold no rows, so the tap reason for their width did not apply.
     - medium
     - Channels sized from the routed wires across each mouth: 15 um for key pairs, 12 um for the
       others. Core 551.88 x 137.97 um, die 77,638 um2.
     - floorplan check (channel widths by kind); sign-off goal die_area_um2; runs/closure_a0.rst
   * - C2
     - One tree from the west pin with leaf delay chains: mean insertion 609 to 630 ps at SS and
       53 to 143 ps of skew within a cluster, frozen for B0.
     - high
     - A trunk of our own to one leaf per cluster, clock gates and cluster roots on the leaves,
       balancing at the branch roots, clock gates copied per cluster.
     - own clock check at every stage; runs/closure_a0.rst (attempts table)
   * - C3
     - 12,593 hold buffers after the first tree, most on SRAM inputs (50 ps of hold) and on paths
       between clusters.
     - medium
     - SRAMs clocked early against their pin registers by a derived lead; hold cells counted in
       every stage summary.
     - own SRAM lead check; hold-cell count in the run records
   * - C4
     - The routed database missed setup by 46.7 ps after a global route that showed +25.5 ps, and
       the first ECO round rerouted every net.
     - medium
     - Repair margins kept at 40 ps for setup and 15 ps for hold. On the new tree and outline the
       move from global route to the extracted route was 9 ps, and the closing ECO reroutes only
       what it changes.
     - runs/closure_a0.rst (global route against routed timing)
   * - C5
     - The worst path after the first ECO's fresh route ran from the core reset's second
       synchronizer flop across the block (823 ps).
     - medium
     - Registered reset copies per region, if reset paths are among the worst in the new
       placement. On the new route the reset path is fifth at 888.8 ps (two res_data registers,
       -19.6 ps) and meets 925.9 ps by 17.5 ps, so the RTL is unchanged and B0's rounds take it.
     - runs/closure_a0.rst (worst paths by stage); B0's sign-off
   * - C6
     - A0's routed database missed 888.8 ps by 31.7 ps (TNS -713 ps, 54 endpoints).
     - medium
     - Setup at 888.8 ps reported at SS in every closure run, with the worst paths by stage.
     - runs/closure_a0.rst; the finish stage's 888.8 ps report
   * - R16
     - The stage-3 registers stand in the west region, 490 um from the east key channels, while
       the plan put them in the middle. The stage-3 to stage-4 path to the east bank had 40 ps
       more than the 620 ps stage budget.
     - high
     - Tried: stage 3 placed in the middle gained 2 ps at 888.8 ps for 3,600 cells and four
       points of SLVT, because the buses fan out to every channel. Not adopted; the
       specification now says where stage 3 stands and why.
     - runs/closure_a0.rst (stage-3 trial)
   * - R17
     - Read data from an SRAM failed hold at SS (-42.7 ps at global route) into a stage-6
       register behind a 287 ps clock leaf, and the global-route hold repair looked at FF only.
     - high
     - Clock gates copied per cluster, so no leaf spans the row. The global-route hold repair
       reads both corners. The specification bounds the SRAM lead by the read stage's hold.
     - hold at SS in every stage summary
   * - R18
     - The clock was judged only with placement parasitics, and the routed tree differed by up
       to 61 ps.
     - medium
     - The clock report runs on the final database with its extracted parasitics, and the own
       clock check judges that report.
     - make signoff (signoff-clock)
   * - R19
     - The SRAM lead threshold of 28 ps left out OCV on the clock paths below their shared node.
     - low
     - Threshold derived again with 7 ps of OCV on the paths below the shared trunk node: 32 ps.
     - own SRAM lead check; tests/cases/clock_report_sram_late.txt
   * - R20
     - The tree's own arithmetic puts the trunk near 300 ps before any branch, so insertion
       cannot meet 300 ps.
     - low
     - None: the plan's 300 ps stands, and the miss stays listed with its cause.
     - signoff/pending (clock_insertion)
   * - R21
     - The channel widths were set from the wires across each mouth, which are fewer than the
       nets on the SRAM pins (up to 838 for a key pair), so a 12 um channel may be tighter than
       the 59% share suggests.
     - low
     - None at the floorplan: global route had no overflow. The detailed route of the 12 um
       channels is the check.
     - router violations of the route runs (runs/closure_a0.rst)

Review of the input register lead
---------------------------------

The clock plan's early branch for the request input registers and the leaf split were read by a
reviewer with no part in them, given the requirements and the specification. The review came
after the first global-route trial of the change and before the A0 build that uses it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The clock check judged only the input branch's mean lead (32 ps within 10 ps). A routed
       lead of 40 ps with 20 ps of skew in the branch puts the earliest input register about
       48 ps ahead of the mean, which passes the check and fails sign-off.
     - high
     - The check also holds the furthest port register to 44.4 ps of the mean at SS and FF.
     - clock_port_skew on the final database (43.7 ps at SS in run recovery-a0-1);
       tests/cases/clock_report_input_early.txt
   * - R23
     - Sign-off holds A0 to 46.3 ps of port-register skew, and B0 to 44.4 ps with A0's tree
       frozen. A0 at 45.5 ps passes and B0 then fails with no way to move a clock pin.
     - high
     - The check's 44.4 ps applies to A0's final database. The Budgets table lists the
       port-register skew and the input lead.
     - clock_port_skew on A0; B0's sign-off (43.7 of 44.4 ps in run recovery-b0-1)
   * - R24
     - The routed window was derived from the move of the furthest register (+12 ps) added to the
       branch mean, so the spread inside the branch was left out.
     - medium
     - The plan counts the furthest register at the tree stage (3 ps beyond the mean) and the
       routed move, and the furthest register is judged directly (R22).
     - clock reports of the tree, repair and final stages
   * - R25
     - The branch got a count of delay buffers from one timing, with a BUFx2 for any remainder
       over a quarter step. A remainder of 6 ps gave a lead near 5 ps, under the 8 ps at FF that
       one delay cell per input needs.
     - medium
     - Delay buffers go in one at a time, timed after each, the largest whose usual delay does not
       pass the lead by more than 3 ps (BUFx4, BUFx2, BUFx12f).
     - the tree stage's log (19.6 ps against 22 ps in the first build)
   * - R26
     - Each leaf was split once, so a 20 by 72 um leaf left two halves of 56 um, and a median
       split of two far groups leaves a half as wide as the leaf.
     - low
     - Both halves are looked at again until every leaf is within 48 um or has fewer than four
       sinks.
     - the tree stage's log; sign-off's clock slew at TT (46.5 ps in run recovery-a0-1)
   * - R27
     - The hold saving rests on the branch's mean. A register 10 ps later than the mean at FF
       still needs two delay cells, and the plan allows the branch 30 ps of skew.
     - low
     - None beyond the 30 ps of every cluster: the branch's skew was 13.3 ps at FF after repair,
       and req_flow, req_mac, req_tag and req_bd took 434 delay cells at global route, against
       2,336 hold buffers before the change.
     - ``make hold-cells``; the input registers' row of the clock report
