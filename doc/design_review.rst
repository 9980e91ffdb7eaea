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
       Key, result and status operations, misses and direct hits leave all four free.
     - test=starve (group memory 0 free only in the reserved slot, which carries status reads and
       read-backs)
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
     - evt_ready added on the east edge. Entries stay in the FIFO until their batch ends, a batch
       takes the four oldest, and an event waits at most two sweeps.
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
