Cordoba-FDB specification
=========================

Cordoba-FDB is one slice of a leaf switch's EVPN MAC-IP forwarding table. A request carries a
bridge domain, a MAC and the inner flow fields. The block finds the MAC in a two-way cuckoo table
and returns the remote leaf to send the frame to. When the MAC was learned behind a multihomed
Ethernet segment, its entry points at a group of remote leafs, and the flow hash picks one live
member of that group. Eight such slices, picked by key hash upstream, hold 64K entries per switch.
Each slice keeps its own group table.

The block is one flat level, `cordoba_fdb`, on ASAP7 with 16 SRAM macros. Revision A0 runs at
1.08 GHz (925.9 ps). Revision B0 runs at 1.125 GHz (888.8 ps) and is made from A0's routed database
by timing ECO, so A0 is built with the margin that B0 needs.

What is seen at the ports, the row formats, the hashes and the outcome of every race are given in
the Cordoba-FDB interface document. This document explains how the block is built.

Operation
---------

Every request travels down one in-order pipeline of 11 register stages. Lookups, row writes,
row read-backs and status reads all take the same path, and every memory has exactly one access
stage. A lookup taken after a write therefore reaches each memory after the write and sees it,
with no bypass logic, and a lookup taken before a write never sees it.

A lookup reads both cuckoo ways in the same cycle. Each way's bucket is split over two key
memories (slots 0 to 3 and 4 to 7), and bucket bit 8 picks one of two banks, so a lookup reads
four key memories and the two result memories of its banks. The keys are compared in the
channel between each pair of memories, and the result entry of the winning slot is picked in the
result channel. When the entry names a group, the group row is read in the next memory stage and
the member is chosen from it. The result then travels back to the west edge.

The crossbar sends lookups in 15 of 16 cycles and keeps the 16th for configuration operations,
so the block handles 15/16 of a lookup per cycle: 937.5 lookups per 1,000 cycles, or 1.05 G
lookups/s at 1.125 GHz.

Pipeline
--------

A request sampled at port edge n is in the stage-k registers after edge n+k-1. The SRAMs capture
their inputs on their own clock edge, which counts as a stage.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - Edge
     - Place
     - Work
   * - 1
     - west region
     - input registers
   * - 2
     - west region
     - h0 and h1 (CRC-32C and CRC-32 of the key), CRC-32 of req_flow, configuration decode
   * - 3
     - west end of the south strip
     - repeater registers for bucket addresses, compare key, tag, member hash M and the 256-bit
       row data
   * - 4
     - each channel
     - address, enable and write registers on the SRAM pins, write data per channel, first half of
       the member-index reduction (M mod k for each count k) in the middle
   * - 5
     - key and result SRAMs
     - SRAM capture, second half of the member-index reduction
   * - 6
     - each channel
     - bank select, four 63-bit compares per key channel, parity of each 32-bit half of each key,
       result row and read-back row registered
   * - 7
     - result channels to group region
     - key parity completed, hit select, way select, group-row write filter, group SRAM pin
       registers
   * - 8
     - group SRAMs
     - SRAM capture, sweep reads and write-backs in free cycles, parity of the winning result entry
   * - 9
     - group channels
     - group row select (4:1), the count decoded and, for each count, the mask of members from the
       start index upwards, registered
   * - 10
     - group region
     - group-row parity, member pick, destination, status word
   * - 11
     - west region
     - output registers

Stage budgets. The A0 period less the 27 ps setup uncertainty leaves 898.9 ps, and B0's leaves
861.8 ps. We hold a stage launched by a register to 620 ps of logic and wire at the SS corner, so
that the flop overheads, 5% OCV and the clock tree fit inside B0's period and B0 can be reached
by sizing and Vt swaps alone. A stage launched by an SRAM gets 420 ps after the SRAM's 240 ps
clock-to-output (218 ps from its typical view plus the 10% derate). A wire longer than about
300 um gets a register stage of its own rather than a buffer chain. Edge 3 was planned in the
middle of the block, from where the SRAM pin registers at both ends are within 280 um. Placed
there on trial, it gained 2 ps at 888.8 ps and cost 3,600 cells and four points of SLVT share,
because the row data and the addresses fan out from stage 3 to every channel, so the middle only
moves the long wire from one side to the other. The placer keeps stage 3 near the west region,
and its paths to the east key channels (about 490 um) are the longest register-launched stage.

Two pieces of work are spread over two stages to keep within these budgets. The reduction of the
member hash modulo each count 1 to 8 takes 560 to 730 ps of logic, which cannot share a stage
with the crossing from the west region to the middle, so it runs over edges 4 and 5 beside the
repeaters. A 64-bit parity tree does not fit in the 420 ps after a key SRAM, so each key channel
registers the parity of each 32-bit half of its keys at edge 6, and the last XOR and the OR over
the keys are done before edge 7.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memories
     - Macro
     - Size (um)
     - Contents
   * - 0 to 7
     - fakeram7_256x256
     - 33.25 x 84.0
     - keys: way, bank, half (slots 0 to 3 or 4 to 7)
   * - 8 to 11
     - fakeram_256x128
     - 16.72 x 84.0
     - results: way, bank
   * - 12 to 15
     - fakeram_256x128
     - 16.72 x 84.0
     - group table, 256 groups each

The 16 macros take 8 x 2,793.0 + 8 x 1,404.5 = 33,580 um2. Every macro sits behind one wrapper
for its size. Its pins are all on its west edge on M4, and it has a typical view only, so its
timing takes a 10% derate. Its inputs need about 50 ps of hold at every corner.

Each key or result channel's two memories are written by configuration operations only, one at a
time, so they share one write-data register. Each group memory has its own, because the four
sweeps write back different rows in the same cycle.

Size. The first synthesis gave 27,712 logic cells (buffers and ties aside) with SLOTS = 8 and
27,755 with SLOTS = 4, against the 46,000 first estimated, so the planned size is corrected to
about 28,000 logic cells. The flops are about 7,700 of them.

Sizing parameter. SLOTS is 8, or 4. Capacity stays 8,192 entries, so 4 slots give 1,024 buckets
per way, 8 compares and 512 compared bits. With SLOTS = 4 all four key memories of a way are
still read, and the half that bucket bit 9 does not name is masked. Other values do not divide
the SRAM rows.

Repair engine
-------------

A link-down event enters an 8-entry asynchronous FIFO at the east end of the block. The core
takes up to its four oldest entries as a batch and sweeps all four group memories for the
batch's leafs, each memory on its own and only in cycles in which no request needs it. Key,
result and status operations, misses and direct hits leave all four group memories free. The
entries leave the FIFO only when all four sweeps have ended, so a core reset in mid-sweep loses
nothing: the batch restarts at row 0.

A sweep step reads a row and, if it holds a batched leaf as a live member, writes it back in a
later free cycle with those live bits cleared. It then reads the next row. The step cannot use
the free cycles 1 to 4 cycles after its read, or 1 cycle after its write-back, so with a free
cycle at least once in every 16 a row takes at most 37 cycles and a sweep at most 256 x 37 = 9,472.
A batch of one can leave seven events behind it, which then form two more batches, so an event
can wait for three sweeps. It is done within 3 x 9,472 + 10 = 28,426 cycles of the later of its
acceptance and the last release of core_rst_n (the interface document, Repair), against the
specification's limit of 33,000.

The bound needs every group memory free at least once in every 16 cycles, and a row read-back
takes a free cycle of the memory that it names. With lookups that read group memory k in the 15
cycles between reserved slots, and read-backs of memory k in a share f of the reserved slots, a
sweep in which every row changes takes about 8,192 / (1 - f) cycles, and an event can wait for
three of them. The limit is therefore missed once read-backs of one group memory take more than
about one reserved slot in four, and without bound when they take every slot. The specification
exempts only pending configuration writes, so this is a miss, and it stands in signoff/pending
as repair_readback.

Parity of a group row is never recomputed by the block. When live bits are cleared by a sweep or
by the write filter, the parity bit is inverted once for each bit cleared. A row with a soft error
therefore keeps reporting it after repair, and flows cannot be sent to a corrupted member without
res_perr.

Floorplan
---------

The block sits in a row between the tunnel-encapsulation table and buffer admission, which fixes
its height, so the outline is 4:1 with the long axis east-west. Utilization is counted as
standard cells plus macros over the core area, and starts at 50%. With A_cells of standard-cell
area, the core area is 2 (33,580 + A_cells) um2, the core width twice the square root of that
area, and the height a quarter of the width. For example, 6,000 um2 of cells give a core of
562.7 x 140.7 um.

The first synthesis gave 4,491 um2 of cells, for which 50% at 4:1 is a 551.9 x 138.0 um core.
The core is 511 rows of 0.27 um (137.970 um) by 551.880 um, and the die, with its 1.08 um ring,
554.040 x 140.130 um (77,638 um2, under the 77,700 um2 that the specification allows). The
memories stand 0.042 um below the north edge, so that their M4 pins lie on M4 tracks. The run
records give the utilization of each run.

The 16 macros cannot stack in 141 um, so they stand in one row flush with the north core edge.
Their pins face each other in pairs across a channel, and pairs stand back to back 2 um apart,
a 1 um halo on each macro. A logic strip of the full width, 52.9 um high, runs along the south edge
and carries the east-west buses.

.. list-table::
   :header-rows: 1

   * - x from west (approx., um)
     - Contents
   * - 0 to 30
     - west region: input and output registers, hashes
   * - 30 to 242
     - way 0: key pair for slots 0 to 3 (memories 0, 2), key pair for slots 4 to 7 (1, 3), result
       pair (8, 9)
   * - 242 to 340
     - group table: pairs (12, 13) and (14, 15), repair engine, way select and member select
   * - 340 to 552
     - way 1: result pair (10, 11), key pair for slots 0 to 3 (4, 6), key pair for slots 4 to 7 (5, 7)
   * - east end of the south strip
     - event FIFO and its synchronizers, the only evt_clk logic

Channel width. The 16 macros take 4 x 66.5 + 4 x 33.44 = 399.76 um of the 551.88 um core, and
the 30 um west region and seven 2 um gaps between pairs take 44 um, so the eight channels share
108.12 um. The channels hold no rows, because a row piece beside a macro would be too short for a
tap, so their width is set by the wires that they carry. The routed database of the first floorplan
(run eco3-a0-1, 15 um channels, ``make channel-usage``) had these signal wires crossing each
channel 2 um inside its mouth on the vertical layers M3, M5 and M7:

.. list-table::
   :header-rows: 1

   * - Channel
     - Wires
     - Share of the 962 tracks of 15 um
   * - key, way 0, slots 0 to 3 and 4 to 7
     - 401, 529
     - 42%, 55%
   * - result, way 0
     - 327
     - 34%
   * - group, memories 0 and 1, 2 and 3
     - 451, 378
     - 47%, 39%
   * - result, way 1
     - 348
     - 36%
   * - key, way 1, slots 0 to 3 and 4 to 7
     - 563, 513
     - 59%, 53%

A key channel carries up to 563 wires and a result or group channel up to 451, in the ratio 1.25.
Widths of 15 um for the key channels and 12 um for the others put the busiest channel of each kind
at the same share of its tracks (59%, about 64 tracks per um on M3, M5 and M7), and add up to
4 x 15 + 4 x 12 = 108 um. The remaining 0.12 um is shared out evenly. The west region's cells
filled 35% of its area in the same run, and the region also takes the escape of the 686 west
pins, so it stays at 30 um. The floorplan check holds the key channels at 15 um and the others at
12 um or more.

Over the macros, M5 to M7 are free, so the 256-bit row data and read-back buses may cross them.
Signals use M2 to M7. Placement keeps the channel mouths open with soft blockages, since the
placer would otherwise fill them and global routing would overflow there.

Pins. Request and result pins are on the west edge, in the crossbar's order as the project's
pin-order file gives it. Event pins are on the east edge below the macro row. No pin is placed on
the north or south edge. The west edge carries 686 pins at about 0.2 um pitch.

Clocking
--------

core_clk enters on the west edge. Its registers fall into eight clusters along the row: the west
region, each channel with the strip below it, and the two group pairs together as the group
region. The tree has three parts:

* A trunk of our own (flow/cts.tcl). The feed runs from the pin to the root in the middle of the
  strip, and a binary tree along the strip's middle line leads from there to one leaf at the centre
  of each cluster's registers and clock gates. Each node stands midway between its two children,
  every path from the root to a leaf passes the same number of buffers, and a repeater stands at
  most every 120 um. Trunk buffers are SLVT (BUFx16f at the nodes, BUFx12f between them), and
  the trunk nets are routed at double spacing. The kit's width table allows no double width (the
  next width on M4 and M5 is 0.12 um), and double-width trunks left rectangle-only violations
  that the router could not clear.
* Branch roots on each leaf: the cluster's own root buffer for its ungated registers, and every
  clock gate whose registers lie in the cluster. A clock gate whose registers lie in several
  clusters is copied, one copy for each further cluster, and each copy takes that cluster's
  registers. A read-back stage, for example, has one gate in the RTL and 256 registers along the
  whole strip, and a single tree for it had leaves 200 um wide. Before the tree is built, each
  clock gate moves to the centre of its registers. The tree builder then grows a tree below each
  branch root and leaves the trunk alone.
* Balancing at the branch roots. A branch whose registers are clocked early gets delay buffers in
  front of its root, towards the latest branch's mean at SS. Nothing is added at the leaves.
  The input registers are the one branch set early on purpose (see below).
* Leaf split. The builder keeps its clusters to 24 sinks but not always to its diameter, and
  leaves up to 20 by 72 um came out. A leaf whose sinks span more than 48 um (width plus height)
  is split at its median along the longer side, and the far half gets a copy of the leaf buffer.
  Both halves are looked at again, until every leaf is within 48 um or has fewer than four
  sinks. Without the split, one such leaf with a BUFx16f, the largest clock buffer, missed the
  60 ps clock slew at TT once routed.

Skew within a cluster is planned at 30 ps or less and insertion delay at 300 ps or less. At SS,
0.63 V, each 120 um trunk stage costs about 40 ps, and the nodes that drive two branches and the
SRAM buffers cost more. The cluster leaves are reached about 300 ps after the clock pin at SS,
before any branch, and a branch root with the builder's three levels below it adds about 120 ps,
so the insertion delay misses the plan by some 200 ps at SS. The branch balancing works from the
flow's wire estimate (every clock wire as M5), so the routed tree is balanced only as well as that
estimate holds. The run records give the insertion and skew of each run.

SRAM clock schedule. An SRAM's inputs need 50 ps of hold (55 ps with the 10% derate of its
typical view) and the hold uncertainty is 8 ps, while its pin registers' shortest clock-to-output
at FF is about 38 ps. The two clock paths part at a trunk node, and below it they are about 130 ps
long together at FF, so 5% OCV takes about 7 ps. Each SRAM is therefore clocked early against its
pin registers by at least 55 + 8 - 38 + 7 = 32 ps at FF, and its inputs then meet hold without
delay buffers. Each SRAM has its own buffer at its channel mouth, driven from the trunk two levels
above the cluster's leaf, so that the SRAM skips the leaf, its parent node, the branch root and the
branch's tree. One level up gave only 15 to 30 ps at FF, since the 85 um wire up the channel to
the clock pin does not get faster at FF as the cells do. The SRAM clock nets are routed at double
spacing. The lead costs stage 4 (pin register to SRAM input) the same time, and stage 4 has over
500 ps of setup slack at SS. The read stage from the SRAM into the compare registers gains it, and
that stage limits B0. The lead must stay under the SRAM's shortest clock-to-output (196 ps with
the derate) less the read register's hold and the hold uncertainty, or the read stage would fail
hold.

Input register lead. The request ports' budget lets the data change at the mean clock
arrival (a minimum input delay of 0 ps). At FF the hold check of an input register therefore
compares the data, launched at the mean arrival less the 5% early derate, with the register's
clock plus the 5% late derate, and no common path is removed between them. With a mean arrival of
about 355 ps at FF the derates take 35.5 ps, the library hold and the hold uncertainty add
15.5 ps, and the path from the port through its buffer to the D pin gives about 24 ps. An input
register clocked L ps ahead of the mean therefore misses hold by about 27 - 1.05 L ps before
repair, and the repair stage adds a 15 ps margin. At L = 0 each input needs 42 ps of delay, two
HB4xp67 (about 34 ps each at FF). From L = 8 ps at FF one HB4xp67 is enough.

So the registers that take a request port through buffers alone hang below a root of their own in
the west region (``clock_local_inputs``), and their branch is balanced last, towards the mean
arrival of all other registers less 22 ps at SS on the flow's wire estimate. Delay buffers go in
front of that root one at a time and the branch is timed after each, so the lead lands within
about 3 ps of 22 ps (BUFx4, BUFx2 and BUFx12f add about 21, 18 and 14 ps there). The lead at FF is
about half the lead at SS, because the delay buffers that set it are cells and the tree's wires
are the same at both corners. One request register that placement puts in the first key
channel's band (``u_request.s1_op[1]``) stays on that cluster's root.

The lead is bounded by sign-off's port-register skew, which holds every register on a port path
within 5% of the period of the mean arrival at every corner: 46.3 ps on A0 and 44.4 ps on B0.
B0 keeps A0's tree, so A0's final database must already meet 44.4 ps. In the routed trial of an
input branch (run ``hold-cells-trial-2-final``) the furthest input register was 3 ps ahead of its
branch's mean after the tree and moved 12 ps further ahead from global route to the extracted
route at SS (43.0 to 55.0 ps). With a lead of 22 ps the furthest register then lands near 37 ps,
7 ps inside B0's limit. The routed lead at SS is planned at 32 ps within 10 ps. The first build
with this plan (run ``recovery-a0-1``) moved further, from 19.5 ps after repair to 41.7 ps routed,
and put the furthest register at 43.7 ps, 0.8 ps inside B0's limit, because the routed tree
reaches the west clusters earlier than its estimate and the group region later. The clock check
(scripts/check_clock.tcl) holds the input branch's mean lead to that window at SS on the final
database, holds the furthest port register to 44.4 ps at SS and FF, judges the input registers'
skew with the other clusters, and leaves them out of the west region. At FF the lead is printed
and not judged.

evt_clk enters on the east edge and clocks only the FIFO's write side and the synchronizers into
the event domain. The two clocks are asynchronous. Every path between them goes through a
two-flop synchronizer (Gray-coded FIFO pointers and the event reset) or is a FIFO word read
under a synchronized pointer, and is bounded to 0.85 ns.

Clock gates (the ASAP7 integrated clock gate, behind one wrapper) gate the channels' write-data
registers, the inner read-back registers and the repair engine's wide registers. The output
registers are never gated, because res_data must load zero for every result that is not a
read-back or status read.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a two-flop synchronizer in
its own domain, which it clears asynchronously, and then two plain flops. Every register takes
its reset synchronously from the last flop, so the internal reset both starts and ends on a clock
edge. An SRAM pin register can therefore never see a reset edge inside its setup window, and the
memories keep their rows through a core reset. The cost is two cycles more from pin to internal
reset. A third synchronizer gives the core its own copy of the event reset, for the core side of
the FIFO and the repair engine. The edges at which each port stops and starts accepting are
given in the interface document, including the one-edge spread of a pin change that lands close
to a clock edge.

Power
-----

Standard-cell rails are on M1 and M2. Straps run on M5 and M6 over the core, and a mesh on M8 and
M9 carries the supply to the block's supply pins on M9. Signals never use M8 or M9. Each macro is
joined by M5 straps to its M4 supply pins. The core's M5 straps stop 0.2 um short of the memories,
so that they still reach the top rail of the rows under the memory row.

The SRAMs draw 8 x 6 mW + 8 x 3.5 mW = 76 mW, taken from the specification, and the logic an
estimated 30 to 50 mW, so about 110 to 130 mW in all, or up to 185 mA from 0.70 V at the
typical corner. The static drop must stay within 3% on each rail (21 mV at 0.70 V). This is the
block's share from its M9 pins down, and the chip's own drop above the pins comes on top.

The drop is judged from feed points where the chip's grid lands on the M9 pins, not along the
whole pin. The M9 pins are straps 2.0 um wide (the layer's widest), one VDD and one VSS strap every
10.8 um, 51 for each rail. We take the chip's grid over the block to be horizontal straps on the
pad layer, one pair over each half of the block, centred at a quarter and at three quarters of the
die height (y = 35.03 um and 105.10 um). Each crossing with a pin of the same rail is one feed
point, so each rail is fed at 102 points. The points stand in the sign-off configuration's power
table, printed from the grid by ``make feed-points``. A chip grid with fewer crossings over the
block raises the drop, so the crossings must be agreed at integration.

M8 and M9 are as resistive as M7 in ASAP7 (0.4 ohm a square), so the mesh must be dense. A first
mesh of 1.6 um straps every 43.2 um on M9 and every 27 um on M8 dropped 5.8% on each rail in the
first routed run, most of it along the M9 straps next to each feed point. The present mesh has
2.0 um straps every 10.8 um on M9 and every 9.0 um on M8, about four times the metal.

Test
----

Full scan with 9 chains: chains 0 to 7 on core_clk and chain 8 on evt_clk. Domains are never
mixed in one chain, and no chain ends on a synchronizer's first stage. The ASAP7 scan flop has no
asynchronous reset and only an inverted output, so registers use synchronous reset and the chains
invert. The kit's scan_replace fails on ASAP7, so the flow swaps flops to scan flops with its own
script after the floorplan, and stitches the chains by location after global placement.
test_mode holds every clock gate open and drives each internal reset straight from its pin. In
shift mode both clocks run at 10 ns.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured by
   * - A0 clock
     - 925.9 ps, setup and hold slack at least 0 at SS and FF
     - sign-off
   * - B0 clock
     - 888.8 ps from A0's routed database, at most 5% of instances touched, no flop added
     - sign-off of the B0 configuration and the ECO log
   * - uncertainty
     - 27 ps setup, 8 ps hold
     - sign-off
   * - ports
     - request 355 ps in, result 400 ps out, events 0.9 ns in and out
     - sign-off
   * - cells
     - planned about 46,000; the first synthesis gave 27,712 logic cells (30,257 in all), and the
       specification's ceiling is 92,000
     - sign-off size
   * - port-register skew
     - every register on a port path within 5% of the period of the mean arrival: 46.3 ps on A0,
       44.4 ps on B0, and 44.4 ps already on A0's final database, since B0 keeps its tree
     - sign-off on each revision, own clock check on A0
   * - input register lead
     - 22 ps at SS after the tree, 32 ps within 10 ps at SS routed
     - own clock check
   * - SLVT share
     - at most 35% of cells, planned at most 25% on A0
     - own script
   * - IR drop
     - at most 3% per rail
     - sign-off
   * - utilization
     - 50% at the floorplan, outline 4:1
     - own script
   * - latency
     - 11 cycles, at most 12
     - bench figure
   * - throughput
     - at least 933.4 lookups per 1,000 cycles
     - bench figure
   * - repair
     - at most 33,000 cycles from an event's acceptance. Missed whenever row read-backs of one
       group memory leave it too few free cycles. With lookups of that memory in the other 15
       cycles, that is read-backs in more than about one reserved slot in four, and without
       limit when they take every slot. The longest of eight events takes 32,729 cycles with
       read-backs in one reserved slot in four, which meets the limit, 36,810 in one in three and
       49,097 in one in two. With read-backs in every slot an event is not done after 33,014
       cycles and is done 8,192 cycles after they stop (run repair-readback-3)
     - bench figure; own check repair_readback

Revisions and RTL freeze
------------------------

The RTL of revision A0 is frozen at commit 0b34845, the last commit that changed rtl/. The
stages that bound timing after global routing (the key compare at edge 6, the read-back merge at
edge 7 and the address fan-out at edge 4) miss by less than 40 ps, which sizing and threshold
swaps can recover, so none of them needs another register or a new split. Any later RTL change
needs a reason from a report, a review or a failing test, and is listed here with that reason.

The last change before the freeze came from sign-off's comparison of the netlist with the RTL,
which could not prove the 12 destination registers of edge 10. Synthesis had removed four mask
registers of the member select that always hold 1 (bit c-1 of the mask for a count c that is a
power of two), so the RTL had registers that the netlist lacked. The member select now stores
only the bits below c-1 and sets bit c-1 as a constant. The comparison then passed on the stitched
database.

A0's database is the detailed route followed by a closing ECO of three rounds on extracted
parasitics. The repair round (flow/eco2.tcl) gives loads over 300 ps of slew a repeater, repairs
setup and hold with 10 ps of margin, moves only new and resized cells, and reroutes only their
nets, the nets of the cells beside them and the nets in any violation that the detailed route
left. The swap round (flow/eco3.tcl) swaps the gates of the last failing paths to SLVT and needs
no routing. The slew round (flow/eco4.tcl) reads every corner and gives each data pin over 305 ps
at SS a larger driver or a repeater, and each clock pin over 63 ps at SS the next buffer size,
because sign-off's Liberty limit of 320 ps and its 60 ps clock limit at TT are judged on the
routed wires, which the earlier rounds did not see. It reroutes the changed nets and their
neighbours. The first layout needed a round that routed every net again (run ``eco-a0-1``); since
the tree and outline of the closure runs, the pre-route repair is close enough that the closing
ECO stays incremental, as B0's must be.

Revision B0 keeps A0's RTL, floorplan, macros, pins, grid and clock tree. Its timing ECO only
resizes, swaps threshold voltages and adds buffers, on at most 5% of the instances, and adds no
flop.

B0 is made by ``make b0`` from a copy of A0's final database, timed at 888.8 ps on A0's extracted
parasitics. The rounds are scripts under eco/, and they find their cells from the timing reports
alone, so they can run again on a rebuilt A0. The first round swaps to SLVT every R or L gate on
the SS paths that lack 5 ps of setup slack, pass after pass until a pass gains less than 1 ps of
TNS. It leaves a gate alone where the hold slack through it is under 15 ps, because the swap
speeds its short paths too. The second round tries the SL and then the L flavour on each register
that still fails setup, and keeps one only where the whole design keeps 5 ps of hold at FF and SS,
since a faster clock-to-output shortens every path that the register starts. It ends with one more
pass of gate swaps. No cell is added, moved or given another footprint, because that would need
routing. Only the clock inverters (CKINVDC) have two drive strengths with one outline and the same
pins, and the design uses them only as the clock tree's dummy loads, so B0 has no sizing either. Each round undoes its own swaps on any hold path
under 5 ps, and stops if any change is not a swap between flavours of one cell. The final
database, DEF, GDS and SPEF keep A0's file names in build/cordoba_fdb_b0/final. B0's sign-off
configuration freezes A0's logic, clock tree, pins, pin order, outline, placement and grid layers,
and holds the cells swapped, resized or added to 5% of A0's cells.

Release 1.0 delivers both revisions from one commit: A0 at 925.9 ps and B0 at 888.8 ps, each with
its GDS, routed database, abstract, Liberty at SS and FF, netlist, SPEF and SDC, and B0 with its
ECO scripts under eco/. Its commit, the verdicts of the whole sign-off and of the release bars on
both configurations, and the time they took are in the release record (runs/release.rst). The
project's clock plan checks stay open in it, with the figures that signoff/pending gives.

Release 1.1 delivers both revisions again from commit 366ff40, with the same RTL, pins, outline
and grid and a new layout: hold repair with the kit's delay cells, the request input registers on
an early branch of the tree, and wide clock leaves split. Release 1.0 stays buildable from its
commit.

Not in this design
------------------

The block's main job is table lookup, not a cache-coherence, memory or link protocol, so no
protocol model check is planned. There is one level and no hardened partition, because the
block routes flat in well under two hours and one database keeps the B0 ECO simple.
