Cordoba-FDB integration notes
=============================

Cordoba-FDB is a flat hard block, `cordoba_fdb`, placed in the row between the
tunnel-encapsulation table and buffer admission. It talks to the crossbar on its west edge and to
the tunnel liveness monitor on its east edge. It comes in two revisions. A0 runs core_clk at
925.9 ps. B0 runs it at 888.8 ps and is A0's routed database after timing ECO rounds, so the two
share their outline, pins, supply grid and clock tree. These notes say what the chip must provide
and how each revision's hand-off views are built. The ports and their behaviour are in the Cordoba-FDB
interface document.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
   * - core_clk
     - 925.9 ps on A0, 888.8 ps on B0, 10 ns in scan shift
     - west edge
   * - evt_clk
     - 2.0 ns, asynchronous to core_clk, 10 ns in scan shift
     - east edge

The block's port timing is budgeted against the mean clock arrival at its registers. A request
input must be stable 355 ps after the core_clk edge as the block's registers see it, and a result
output is valid 400 ps before the next such edge. The block meets its own side of each budget by
its sign-off. The chip meets the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - req_*, scan_in[0] to scan_in[7]
     - core_clk
     - inputs arrive 355 ps after the edge
   * - res_*, scan_out[0] to scan_out[7]
     - core_clk
     - outputs are needed 400 ps before the next edge
   * - evt_valid, evt_leaf, scan_in[8]
     - evt_clk
     - inputs arrive 0.9 ns after the edge
   * - evt_ready, scan_out[8]
     - evt_clk
     - outputs are needed 0.9 ns before the next edge

The same budgets hold on A0 and B0, and the block assumes each input driven by the equivalent of
BUFx4 and each output loaded with 5 fF. core_rst_n, evt_rst_n, test_mode and scan_en are
asynchronous or static. In scan shift every port has 3 ns each way.

The mean arrival moves with the clock tree, so we write it into the views rather than here. For
example, runs views-a0-3 and views-b0-1 gave core_clk 471.7 ps at SS and 348.3 ps at FF for both
revisions. At the top, with the clock at the block's pin at time 0, a request input then has to
arrive by 471.7 + 355 ps at SS.
The load test applies the budgets this way, with the clocks propagated. With an ideal clock,
OpenSTA moves the block's pin early by the model's min_clock_tree_path (its report shows a line
"macro clock tree delay"), which is not the mean arrival and makes every input look several
hundred picoseconds late.

The timing models carry no derate, because OpenSTA's model writer sets derates aside, and their
inputs are timed from an ideal edge. At the ports they therefore read better than the block's own
timing. In run views-a0-3 the request inputs had 241.8 ps of setup slack at SS through the model
in the load test, against 142.0 ps inside the block (B0 in run views-b0-1: 204.7 and 104.9 ps). The block's side of each budget
is met by the block's sign-off, and its own port slack stands in cordoba_fdb_func_ports.txt. The
chip must not count the model's slack as margin inside the block. For a path that needs the exact
figure, time flat with the netlist, the SPEF and the SDC.

The two clocks never meet at the ports. Inside the block the event FIFO passes Gray pointers
through two-flop synchronizers and bounds every path between the clocks to 0.85 ns, so the chip
needs no constraint between core_clk and evt_clk for this block.

Resets and start-up
-------------------

At power-up, hold core_rst_n and evt_rst_n low together for at least 4 cycles of each clock, with
both clocks running. Both pins are asynchronous and enter through synchronizers, so the chip need
not time them against either clock. The internal core reset ends 4 or 5 core_clk edges after
core_rst_n rises. Send the first request at the sixth core_clk edge after core_rst_n rises or
later, and never at the fifth, where it may or may not be taken. On the event side, evt_ready
rises after edge 5 or 6 of evt_clk after evt_rst_n rises, and the first event can be accepted at
edge 6 or 7.

Either reset may later be pulsed alone. A core reset drops the results in flight and keeps the
tables and the queued link-down events. An event reset empties the event FIFO. The rules are in
the interface document's Resets section.

Crossbar schedule
-----------------

The block takes a request in every cycle, with no back-pressure. The crossbar keeps one cycle in
16 free of lookups and uses it for configuration operations. Results return in order, exactly 11
cycles after their requests.

The repair bound of 28,426 cycles needs each group memory free of requests at least once in every
16 cycles. A group row read-back takes a free cycle of the memory that it names. When lookups
reach one group memory in all 15 other cycles, each read-back of that memory in a reserved slot
adds 16 cycles to its sweep. The specification's 33,000-cycle limit is then missed once such
read-backs take more than about one reserved slot in four, and read-backs in every slot stop the
sweep for as long as they last (the interface document, Repair, and signoff/pending,
repair_readback). Spreading group row read-backs evenly over the four group memories keeps each
memory at one reserved slot in four or fewer. Group row writes are exempt by the specification.

Software writes every table row with its parity bits set, and reads res_perr on lookups.
A mass withdrawal of a leaf from a group is one group row write.

Pins
----

The request, result, core clock and reset, and test pins are on the west edge, in the order of flow/pin_order.cfg, which
lists them from north to south with each bus from bit 0 up. The event pins (evt_clk, evt_rst_n,
evt_valid, evt_leaf and evt_ready) are on the east edge below the macro row. No pin is on the
north or south edge. Every signal pin is on M4. Note that scan_in[8] and scan_out[8] belong to
evt_clk although they sit on the west edge with the other scan pins.

The floorplan stage places the pins from that file, so their coordinates and the die size are
those of the abstract (the SIZE and PIN entries of cordoba_fdb.lef in each views folder). The
load test prints the die size it read. The outline is still being reduced, so take the figures
from the views of the revision that is integrated.

The abstract has no antenna figures on its pins. Nets of the chip that end on a block pin must be
checked for antennas on the chip's side.

Supply
------

Signals use M2 to M7 and the block leaves M8 and M9 to the supply. The supply pins are M9 straps
2.0 um wide, one VDD and one VSS strap every 10.8 um across the block, and the abstract lists
them.
The chip's grid must land on the M9 pins at the feed points, which are the crossings of each pin
with the chip's horizontal straps at a quarter and three quarters of the die height.
``make feed-points`` prints them from the block's power grid, and the sign-off configuration's
power table holds the same list. A chip grid with fewer crossings raises the drop.

The block's share of the static IR drop is 3% per rail (21 mV at 0.70 V), counted from its M9
pins down. The chip's own drop above the pins comes on top. A0 dropped 1.01% on VDD and 1.25% on
VSS in run signoff-a0-3, and B0 1.03% and 1.27% in run signoff-b0-4. B0 keeps A0's grid, so its
feed points are A0's.

Power on the workload, at TT, was 142.2 mW for A0 in run signoff-a0-3 (126.1 mW of it in the
SRAMs) and 144.9 mW for B0 at 888.8 ps in run signoff-b0-4 (128.1 mW in the SRAMs). The SRAMs
have typical-only models, so these are estimates.

The timing models have no supply pins, as the kit's SRAM models have none, and their area is the
outline's. The abstract gives the supply pins.

Revisions
---------

The RTL of both revisions is frozen at commit 0b34845 (see the specification, Revisions and RTL
freeze). B0 keeps A0's floorplan, macros, pins, supply grid and clock tree. Its ECO only resizes
cells, swaps threshold voltages and adds buffers, on at most 5% of the instances, and adds no
flop.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - core_clk period
     - 925.9 ps
     - 888.8 ps
   * - outline, pins, supply pins and feed points
     - as built
     - A0's, unchanged
   * - RTL, scan chains, reset and clock scheme
     - frozen
     - A0's, unchanged
   * - netlist, GDS, SPEF, timing models, mean clock arrival
     - A0's own
     - new, from B0's final database
   * - SDC
     - at 925.9 ps
     - at 888.8 ps, reference registers taken again on B0

Because B0 changes only the threshold flavour of 125 cells, its abstract equals A0's byte for
byte (run views-b0-1), and its mean clock arrival is A0's. Its result outputs keep 6.6 ps of their
400 ps budget inside the block at SS, against A0's 43.7 ps at 925.9 ps.

Layout changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (commit 366ff40) is the delivered layout. The figures above are those of release 1.0
(commit 4ab5bd6), and release 1.1 moves some of them, with the same RTL, pins, outline and grid.
Its run release-1.1 shows the following, all estimates:

* The 376 request input registers hang on an early branch of the tree, 41.7 ps ahead of the
  others at SS and 29.9 ps at FF, so a request input has 58 ps less setup slack inside the block
  at SS (+84.1 ps on A0, +47.0 ps on B0) and more hold (+31.2 ps at FF). The budget itself still
  counts from the mean arrival, and the views carry the new figures.
* The furthest port register is 43.7 ps from the mean at SS, against 18.4 ps in release 1.0.
* The mean arrival of core_clk is 470.0 ps at SS and 342.1 ps at FF, and of evt_clk 175.0 and
  130.8 ps.
* Result outputs keep +68.5 ps (A0) and +31.4 ps (B0) of their budget inside the block at SS.
* Power at TT on the workload is 142.4 mW for A0 and 145.1 mW for B0, and the static drop is
  1.01% and 1.25% on A0 (1.03% and 1.27% on B0), as before.

Scan
----

Nine chains, scan_in[i] to scan_out[i]. Chains 0 to 7 are on core_clk and chain 8 on evt_clk.
The chains invert, because the scan flop has only an inverted output. Shift with test_mode = 1
and scan_en = 1, both clocks at 100 MHz.

Hand-off views
--------------

Each revision has its own views folder, written by one make target from that revision's final
database. Both targets run the same recipe, which takes the build folder, the revision and its
core_clk period.

.. list-table::
   :header-rows: 1

   * - Revision
     - Target
     - Final database
     - Views
   * - A0
     - ``make views``
     - build/cordoba_fdb/final/
     - build/cordoba_fdb/views/
   * - B0
     - ``make views-b0`` (after ``make b0``)
     - build/cordoba_fdb_b0/final/
     - build/cordoba_fdb_b0/views/

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - cordoba_fdb.gds
     - layout, streamed by the finish stage
   * - cordoba_fdb.odb
     - routed OpenROAD database
   * - cordoba_fdb.lef
     - abstract, with the outline, the signal pins on M4 and the supply pins on M9
   * - cordoba_fdb_ss.lib, cordoba_fdb_ff.lib
     - timing model at SS and at FF, library cordoba_fdb_a0_ss and so on
   * - cordoba_fdb_ss_arrival.txt, cordoba_fdb_ff_arrival.txt
     - mean clock arrival at the block's registers for each clock, from the clock pin
   * - cordoba_fdb_func_ports.txt, cordoba_fdb_shift_ports.txt
     - the block's own worst port slack for each port group at SS and FF, from its constraints
   * - cordoba_fdb.v
     - netlist
   * - cordoba_fdb_ss.spef, cordoba_fdb_ff.spef
     - parasitics for each corner
   * - cordoba_fdb_func.sdc, cordoba_fdb_shift.sdc
     - constraints of the functional and the scan shift mode, at the revision's period

Each timing model is written in an OpenROAD session of its own. With both corners loaded, the fast
model would get the slow clock-to-output and hide hold misses at the top. The model is written
from the functional constraints without their ``set_driving_cell``, because the writer would
otherwise count the clock port's driver into every arc. In run views-a0-1 each clock-to-output
arc at SS came out 34 ps shorter than in the earlier views, which had that driver.

The SPEF files of the two corners are one and the same extraction. ASAP7 ships one set of
extraction rules (``rcx_patterns.rules`` holds a single density model), so there is no separate
minimum or maximum RC, and we copy the extraction under both names so that every tool finds a file
for each corner.

The SDC files are written back by the timer after the project's constraints are read. They hold
the revision's period and name the reference register of each port budget, so they need neither
the ``CORE_PERIOD`` variable nor the sign-off helper that the project's constraints source. With
the netlist and SPEF they time the block flat, and in runs views-a0-3 and views-b0-1 they gave
sign-off's worst setup at SS and hold at FF (``make views-timing``: A0 +9.1 and +9.4 ps,
``make views-timing-b0``: B0 +5.8 and +9.4 ps). The comments that explain each
exception stay in the project's constraints (constraints/cordoba_fdb_func.sdc and
cordoba_fdb_shift.sdc).

``make integration-load`` and ``make integration-load-b0`` load a revision's abstract and timing
models as the chip would, in an empty top (tests/cases/cordoba_fdb_top.v) with the block placed,
one corner a session. They fail on a view that is missing, older than the final database or read
with a warning, on a pin that the top, the abstract and the Liberty do not all have, on a missing
arc, on an unconstrained port, and on a budget missed at the top or inside the block.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make views``
     - A0's views from its final database (the finish stage and everything before it run first
       if their inputs changed)
   * - ``make views-b0``
     - B0's views, after ``make b0``
   * - ``make views-timing``, ``make views-timing-b0``
     - flat timing at SS and FF from the netlist, SPEF and SDC of each revision's views
   * - ``make integration-load``, ``make integration-load-b0``
     - the load test of each revision's views at SS and FF
   * - ``make integration-load-cases``
     - the load test on an abstract and a Liberty with one pin removed each, which must fail
   * - ``make feed-points``
     - the supply feed points from the power grid
