Cordoba-FDB interface
=====================

Cordoba-FDB answers one request per core_clk cycle with one result, in order, eleven cycles later.
A lookup carries a bridge domain, a MAC and the inner flow fields, and gets back the remote leaf to
send the frame to. The same request bus carries configuration operations in the slot that the
crossbar holds for them: row writes, row read-backs and a status read. Link-down events arrive on
their own clock at the east edge and are applied to the group table by the repair engine.

This document gives everything that can be seen at the ports. Sizes assume the default SLOTS = 8
unless a rule says otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 10 65

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock. 925.9 ps on A0, 888.8 ps on B0, 10 ns in scan shift.
   * - core_rst_n
     - in
     - 1
     -
     - Core reset, active low, asynchronous.
   * - req_valid
     - in
     - 1
     - core_clk
     - A request is presented. There is no ready: every request presented outside reset is taken.
   * - req_op
     - in
     - 2
     - core_clk
     - 0 lookup, 1 row write, 2 row read-back, 3 status read.
   * - req_bd
     - in
     - 14
     - core_clk
     - Bridge domain of a lookup, or the target of a row operation (see `Row operations`_).
       Ignored by a status read.
   * - req_mac
     - in
     - 48
     - core_clk
     - MAC of a lookup. Ignored by the other operations.
   * - req_flow
     - in
     - 296
     - core_clk
     - Inner flow fields of a lookup, or the row data of a write in bits 255:0. Ignored by
       read-backs and status reads.
   * - req_tag
     - in
     - 16
     - core_clk
     - Returned unchanged with the result.
   * - res_valid
     - out
     - 1
     - core_clk
     - One result for each request taken, in request order.
   * - res_tag
     - out
     - 16
     - core_clk
     - The request's req_tag.
   * - res_hit
     - out
     - 1
     - core_clk
     - Lookup found a destination.
   * - res_dest
     - out
     - 12
     - core_clk
     - Remote leaf index when res_hit is 1, else 0.
   * - res_perr
     - out
     - 1
     - core_clk
     - A row read for this lookup had a parity error.
   * - res_data
     - out
     - 256
     - core_clk
     - Row of a read-back or the status word. Zero for every other result.
   * - evt_clk
     - in
     - 1
     -
     - Event clock, 2.0 ns, asynchronous to core_clk.
   * - evt_rst_n
     - in
     - 1
     -
     - Event reset, active low, asynchronous.
   * - evt_valid
     - in
     - 1
     - evt_clk
     - A link-down event is presented.
   * - evt_leaf
     - in
     - 12
     - evt_clk
     - Leaf whose tunnel went down.
   * - evt_ready
     - out
     - 1
     - evt_clk
     - The event FIFO has room. An event is taken at a rising edge of evt_clk where evt_valid and
       evt_ready are both high. When a batch frees entries of a full FIFO, evt_ready rises at
       edge 3 or 4 of evt_clk after the core_clk edge that follows the batch's end.
   * - test_mode
     - in
     - 1
     -
     - Scan test. Holds every clock gate open and bypasses the reset synchronizers. 0 in use.
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable. 0 in use.
   * - scan_in
     - in
     - 9
     -
     - Scan chain inputs. Chains 0 to 7 are on core_clk, chain 8 on evt_clk.
   * - scan_out
     - out
     - 9
     -
     - Scan chain outputs.

When res_valid is 0, every other res_ output is 0 as well.

Timing at the ports
-------------------

A request sampled at rising edge n of core_clk has its result on the res_ ports from just after
edge n+10, so the requester samples it at edge n+11. The latency is exactly 11 cycles for every
operation, and results never overtake each other.

Requests may come in every cycle, configuration operations too, and back to back. The repair
bound in `Repair`_ assumes that each group memory is free of requests at least once in every
16 cycles, which the crossbar's schedule of one cycle in 16 without a lookup gives unless that
cycle carries a read-back of the same group memory.

Lookup
------

A lookup searches two cuckoo ways for the key {req_bd, req_mac} and returns its result entry.
Each way has 512 buckets of 8 slots. Way 0's bucket index is h0 and way 1's is h1.

Hashes
~~~~~~

All three hashes are the usual byte-wise CRCs, reflected, with initial value and final XOR
0xFFFFFFFF. Bytes are taken least significant first.

.. list-table::
   :header-rows: 1

   * - Hash
     - CRC
     - Bytes
     - Used bits
   * - h0
     - CRC-32C (Castagnoli, reflected polynomial 0x82F63B78)
     - the 8 bytes of K = {2'b00, req_bd, req_mac}, byte i = K[8i+7:8i]
     - h0 = CRC[8:0] (CRC[9:0] for SLOTS = 4)
   * - h1
     - CRC-32 (IEEE 802.3, reflected polynomial 0xEDB88320)
     - the same 8 bytes
     - h1 = CRC[8:0] (CRC[9:0] for SLOTS = 4)
   * - flow hash F
     - CRC-32 (IEEE 802.3)
     - the 37 bytes of req_flow, byte i = req_flow[8i+7:8i]
     - all 32 bits

For example, the flow hash of req_flow = 0 is 0x24D17F64, the CRC-32 of 37 zero bytes.
Check values for h0 and h1 are computed by the reference model from the same definitions.

Key and result rows
~~~~~~~~~~~~~~~~~~~

A key is 64 bits. A key row holds four keys, key j in bits [64j+63:64j].

.. list-table::
   :header-rows: 1

   * - Bits
     - Key field
   * - 47:0
     - MAC
   * - 61:48
     - bridge domain
   * - 62
     - parity
   * - 63
     - valid

A result entry is 16 bits. A result row holds eight entries, entry j in bits [16j+15:16j].

.. list-table::
   :header-rows: 1

   * - Bits
     - Result field
   * - 11:0
     - destination leaf (type 0), or group index in bits 9:0 (type 1; bits 11:10 are ignored)
   * - 13:12
     - reserved, written as 0
   * - 14
     - type: 0 direct destination, 1 group
   * - 15
     - parity

Every parity in the table is even: the XOR of all bits of a key, a result entry or a group row,
the parity bit included, is 0 when the entry is good. An all-zero entry is therefore a good,
empty entry.

Slot s of bucket b in way w, for SLOTS = 8:

* the key is key (s mod 4) of row b[7:0] in key memory 4w + 2b[8] + s[2],
* the result is entry s of row b[7:0] in result memory 8 + 2w + b[8].

For SLOTS = 4 the buckets are 1,024 per way, index b[9:0], and slot s (0 to 3) of bucket b is key s
of row b[7:0] in key memory 4w + 2b[8] + b[9], with its result in entry 4b[9] + s of row b[7:0] in
result memory 8 + 2w + b[8]. The memory numbers are those of `Row operations`_.

Match and result
~~~~~~~~~~~~~~~~

A slot matches when its key has valid = 1, bridge domain = req_bd and MAC = req_mac. The parity
bit takes no part in the compare. Within a way the lowest matching slot wins. When both ways
match, way 0 wins. This is a control-plane error and is not reported.

When no slot matches, res_hit = 0. Otherwise the winning slot's result entry decides:

* Type 0: res_hit = 1 and res_dest = the entry's bits 11:0.
* Type 1: the group row of group index g = entry bits 9:0 is read, and the member is chosen as in
  `Member selection`_. With a member, res_hit = 1 and res_dest = that member. Without one,
  res_hit = 0 and res_dest = 0.

res_perr is 1 when any of these holds:

* any key of the two buckets (16 keys, or 8 for SLOTS = 4) has bad parity, whether or not it
  matches,
* a slot matched and the winning result entry has bad parity,
* a group row was read for the lookup and it has bad parity.

A parity error changes nothing else: res_hit and res_dest are computed from the rows as read.
res_data is 0 for every lookup.

Group table and member selection
--------------------------------

The group table holds 1,024 groups of up to eight remote leafs. Group g is row g[7:0] of group
memory 12 + g[9:8].

.. list-table::
   :header-rows: 1

   * - Bits
     - Group row field
   * - 12m+11:12m
     - member m, for m = 0 to 7
   * - 103:96
     - live mask, bit m for member m
   * - 107:104
     - member count c
   * - 126:108
     - reserved, written as 0
   * - 127
     - parity

Member selection
~~~~~~~~~~~~~~~~

Let M = F[15:0] XOR F[31:16] and c the row's member count. When c is 0 or larger than 8, the group
has no member. Otherwise the start index is M mod c, and the block takes the first member m with
its live bit set in the order start, start+1, ..., c-1, 0, ..., start-1. Live bits of members at
c and above are ignored. When no member in that order is live, the group has no member.

For example, with c = 5, live mask 0b00010110 and M = 13, the start is 3. Member 3 is not live,
member 4 is, so res_dest is member 4. A flow keeps its member as long as that member stays live.

Row operations
--------------

Row writes and row read-backs address one row of one of the 16 memories through req_bd.

.. list-table::
   :header-rows: 1

   * - req_bd bits
     - Meaning
   * - 7:0
     - row
   * - 11:8
     - memory number n
   * - 13:12
     - reserved, ignored

.. list-table::
   :header-rows: 1

   * - n
     - Memory
     - Row width
   * - 0 to 7
     - key memory {way, bank, half} = n[2], n[1], n[0]; half 0 holds slots 0 to 3, half 1 slots 4 to 7
     - 256
   * - 8 to 11
     - result memory {way, bank} = n[1], n[0]
     - 128
   * - 12 to 15
     - group memory n - 12, groups 256(n-12) to 256(n-12)+255
     - 128

Row write (req_op = 1) stores req_flow[255:0] in a key row, or req_flow[127:0] in a result or group
row. A group row write passes the write filter of `Repair`_ on its way. The result has res_hit,
res_dest, res_perr and res_data all 0.

Row read-back (req_op = 2) returns the row as stored in res_data, in bits 255:0 for a key row and
in bits 127:0 for a result or group row, with the upper bits 0. res_hit, res_dest and res_perr are 0.
No parity is checked on a read-back.

The block never computes or corrects parity on a row write: software writes rows with their
parity bits set. A write with bad parity is stored as given, so that parity handling can be tested.

Status read
-----------

A status read (req_op = 3) returns the status word in res_data. A status read sampled at edge n
shows the engine as it stands after edge n+8. res_hit, res_dest and res_perr are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Status field
   * - 15:0
     - events swept: number of events whose batch has ended since the last core reset, modulo 2^16
   * - 19:16
     - events queued in the FIFO as seen by the core, 0 to 8, the active batch's entries included
   * - 22:20
     - active batch size, 0 to 4
   * - 23
     - a batch is active
   * - 24
     - the active batch was taken before the last event reset, so it will release no FIFO entry
   * - 31:25
     - 0
   * - 63:32
     - row that the sweep of group memory k is working on, in bits [32+8k+7:32+8k]. It is the
       row read or about to be read, and keeps its value until that row's step has ended, its
       write-back included, and reads 0 once that sweep has ended
   * - 67:64
     - sweep of group memory k has ended, bit 64+k
   * - 79:68
     - 0
   * - 127:80
     - leafs of the active batch, batch entry j in bits [80+12j+11:80+12j]; entries at and above
       the batch size read 0
   * - 135:128
     - SLOTS
   * - 255:136
     - 0

Fields of an idle engine read 0, except SLOTS.

Repair
------

A link-down event names a leaf whose tunnel went down. The block clears that leaf's live bit in
every group row, so that the member selection skips it.

Accepted events wait in an 8-entry FIFO. evt_ready is low while the FIFO holds 8 entries, so an
event is never lost. When no batch is active and the FIFO is not empty, the core takes up to the
four oldest entries as a batch. The entries stay in the FIFO while the batch is active.

Each of the four group memories is swept on its own, rows 0 to 255. A sweep uses a memory only
in cycles in which no request accesses it at its access stage. A lookup accesses group memory k
when its winning result entry has type 1 and a group in memory k. A row write or read-back
accesses the memory that it names. All other requests, and lookups without a match, leave the
four group memories free.

A sweep step reads one row, clears the live bit of every member (0 to 7, whatever the count) that
equals a leaf of the batch, and writes the row back in a later free cycle if a live bit was
cleared. The parity bit of the row is inverted once for each live bit that is cleared, and never
computed from the row, so a row with bad parity keeps it. The batch ends once all four sweeps have
ended. Its entries then leave the FIFO, and the events swept count in the status word rises by the
batch size.

Group row write filter. While a batch is active, a group row write has the batch's leafs cleared
from its live mask on its way to the memory, with the parity bit inverted once for each live bit
cleared. A group row write sampled at edge n is filtered with the batch as it stands after edge
n+5, so a write after the batch has ended is stored as written.

A sweep holds a row from the cycle its read reaches the memory to the cycle its write-back
reaches the memory. A row write to that row in between makes the sweep read the row again, so
the sweep never overwrites a newer write.

Bound. A group memory is free in a cycle in which no request accesses it at its access stage. A
sweep step uses one free cycle for its read and, when it clears a live bit, one more for its
write-back. The read data returns two edges after the read and the clear mask is registered
before the step decides, so the step cannot use the free cycles 1 to 4 cycles after its read, and
the next read cannot use the free cycle 1 cycle after a write-back. A row therefore takes at least
5 cycles, or 7 with a write-back, and a sweep of a memory that is free in every cycle ends within
256 x 7 = 1,792 cycles. When the memory is free at least once in every 16 cycles, a row takes at
most 4 + 16 = 20 cycles, or 4 + 16 + 1 + 16 = 37 with a write-back. A sweep then ends within
256 x 37 = 9,472 cycles of its batch's start, or in about 8,192 when the free cycles are exactly
16 apart.

An event is accepted at a rising edge of evt_clk, and the core sees it after core_clk edge 3 or 4
following the acceptance. The next batch is taken 2 cycles after the last sweep of a batch ends.
A batch of one can leave seven events behind it, which form two more batches, so an event can
wait for the batch in progress, one more batch and its own. With every group memory free at least once in every
16 cycles and no group row write, an event is therefore done, with its batch ended and counted in
the status word, within 3 x 9,472 + 10 = 28,426 core_clk cycles of the later of its acceptance
and the last rise of core_rst_n. The specification's limit is 33,000 cycles.

The bound holds only while every group memory is free at least once in every 16 cycles. A row
read-back accesses the memory that it names, so read-backs take free cycles away from that
memory's sweep. When lookups that read group memory k fill the 15 cycles between reserved slots,
memory k is free only in the reserved slots that carry no read-back of it. A sweep in which every
row changes needs 512 free cycles. With read-backs of memory k in a share f of the reserved
slots, it takes about 8,192 / (1 - f) cycles, and an event that waits for three sweeps is done
within about 3 x 8,192 / (1 - f) cycles. That exceeds the specification's limit of 33,000 cycles
once f is above about 0.255, which is read-backs of one group memory in more than about one
reserved slot in four. With read-backs in every reserved slot the memory is never free, its sweep
stops where it is, and the event is done only once the read-backs stop. Row writes take free
cycles in the same way, and the specification exempts them.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write, then lookup of the same entry
     - Every memory has one access stage for all requests, so a lookup taken at any edge after
       the write sees the written row.
   * - Lookup, then write
     - The lookup sees the row before the write.
   * - Two writes to one row
     - The later write stands.
   * - Write, then read-back of the same row
     - The read-back returns the written row (for a group row, as filtered).
   * - Row write versus a repair sweep
     - The write is filtered while a batch is active. A write to the row that a sweep holds
       makes the sweep read the row again. A write after the batch ends is stored as written.
   * - Read-back or lookup of a group row during a sweep
     - Sees the row as stored when it reaches the memory: before or after that row's
       write-back. The order between the two is free.
   * - Lookup matching in both ways
     - Way 0 wins, with no error report.
   * - Two matching slots in one way
     - The lowest slot wins.
   * - Group with no live member, count 0 or count above 8
     - res_hit = 0, res_dest = 0.
   * - Parity errors
     - res_perr = 1 as listed under `Match and result`_. The result is otherwise unchanged.
   * - Status read during repair
     - A status read sampled at edge n reports the engine as it stands after edge n+8.

Resets
------

Each reset is asynchronous at its pin. A two-flop synchronizer in the reset's own clock domain
follows it, and then two plain flops, so that the internal reset both starts and ends on a clock
edge. Every register of a domain takes its reset value synchronously from that internal reset.
This keeps an SRAM's pin registers away from a reset edge inside their setup window. Hold each
reset low for at least 4 cycles of its own clock, and evt_rst_n for at least 4 core_clk cycles as
well. At power-up both resets must be low together, with both clocks running.

In the rules below, edge k is the k-th rising edge of the clock after the reset pin changes.
A change close to edge 1 can be seen one edge later, because the first synchronizer flop may
resolve late. The earliest and the latest edge are therefore both given.

Core reset
~~~~~~~~~~

* The core logic enters reset at edge 3 or 4 of core_clk after core_rst_n falls. Results due at
  edges 1 and 2 leave, correct and in order, and one due at edge 3 may leave. Every other request
  in flight is dropped without a result, and res_valid stays 0 from edge 3 or 4 on. No request
  presented between the fall and the rise of core_rst_n gets a result. A write whose result is
  dropped may or may not have reached its row.
* The internal reset ends after edge 4 or 5 of core_clk after core_rst_n rises. A request
  presented at edge 6 or later is taken. Requests at edges 1 to 4 are ignored. A request must not
  be presented at edge 5, where it may or may not be taken.
* SRAM contents are kept. The event FIFO and its pointers are not touched, so queued events
  survive. The active batch's leafs are kept, and its sweeps restart at row 0 when the reset
  ends. The events swept count restarts at 0.
* evt_ready is not affected.

Event reset
~~~~~~~~~~~

* evt_ready falls at edge 3 or 4 of evt_clk after evt_rst_n falls. An event accepted after the
  fall may be lost with the rest of the FIFO, or swept in a marked batch.
* The FIFO is emptied on both sides. Its core side follows the core's own synchronized copy of the
  event reset, 3 or 4 core_clk edges after the fall.
* A batch already taken completes its sweeps. Its entries are gone from the FIFO, so it is marked
  (status bit 24) and releases no FIFO entry when it ends. Events accepted after the reset queue
  behind it and form the next batch.
* evt_ready rises after edge 5 or 6 of evt_clk after evt_rst_n rises. The first event can be
  accepted at edge 6 or 7, and never earlier, since acceptance needs evt_ready.
* Requests and results are not affected.

The batch is cleared as well when core_rst_n and evt_rst_n are low at the same time, as at
power-up. It may be cleared when one of them falls less than 3 core_clk cycles after the other
rises.

Test
----

In use, test_mode and scan_en are 0. With test_mode = 1 every clock gate is open and each internal
reset follows its reset pin directly. With scan_en = 1 as well, the 9 scan chains shift on both
clocks at 100 MHz. Chains 0 to 7 hold core_clk registers and chain 8 the evt_clk registers. The
chains are built after synthesis. The scan flop has only an inverted output and each flop feeds
the next one's scan input directly, so scan_out[i] is scan_in[i] delayed by the chain's length and
inverted when that length is odd. The flow writes the chain order and lengths with the layout.
