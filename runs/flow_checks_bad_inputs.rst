Own flow checks against bad inputs
==================================


Each of our own checks was run once on a damaged copy of the placed and stitched design, to see it fail.
The damage is done in memory by a short Tcl file under tests/cases/, which the check sources after it has
read the design. ``scripts/test_checks.sh build/cordoba_fdb/stitch.odb`` runs every case against the check
named in its first line and fails unless that check reports FAIL and exits non-zero.

The design was the A0 RTL as of the placement run of 20 December (35,549 cells after placement, all checks
passing on it). The undamaged design passed ``make check-design`` in the same state.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - What the check printed
   * - sdc_unmatched_name.tcl: a false path from port ``req_flags``, which does not exist
     - constraints
     - ``2 warning(s) while reading the constraints``, ``[WARNING STA-0366] port 'req_flags' not found.``
   * - sdc_unconstrained_output.tcl: a new output port on a flop output, without output delay
     - constraints
     - ``There is 1 output port missing set_output_delay.``, ``There is 1 unconstrained endpoint.``
   * - macro_overlap.tcl: result memory 9 moved onto result memory 8
     - macros
     - ``u_result_w0.u_bank0.u_ram overlaps u_result_w0.u_bank1.u_ram``
   * - supply_unconnected.tcl: the VDD pin of group memory 12 taken off its net
     - supplies
     - ``u_group.u_group_mem0.u_ram/VDD is not on VDD``
   * - outline_core_shrunk.tcl: the core cut to its north 80 um
     - outline
     - ``placed utilization 87.5% is outside 40 to 62%``
   * - memory_narrow_channel.tcl: key memory 2 moved 2 um west
     - memory_row
     - ``channel of 13.000 um, under 15.0``
   * - memory_orientation.tcl: result memory 8 unmirrored in place
     - memory_row
     - ``u_result_w0.u_bank0.u_ram is R0, MY expected``
   * - keep_out_short_row.tcl: a 10 um row in the channel of key memories 0 and 2
     - keep_outs
     - ``row case_row is 9.990 um long``
   * - pin_north_edge.tcl: req_valid moved to the north edge
     - pins
     - ``req_valid is not on the west edge``
   * - pin_on_m8.tcl: evt_ready moved from M4 to M8
     - routing_layers
     - ``pin evt_ready on M8``
   * - slvt_share.tcl: two RVT cells in five swapped to SLVT
     - slvt
     - ``SLVT share 37.4% is over 35.0%``
   * - wire_on_m8.tcl: req_valid's wires replaced by a 5 um wire on M8 (run on the final database
       of route-a0-1, 21 December)
     - routing_layers
     - ``net req_valid on M8``
   * - chain_broken.tcl: one flop of chain 0 takes SI from scan_en
     - chains
     - ``chain 0 does not reach scan_out[0]``, and the flops after the cut are on no chain


All 13 cases ran again on 21 December with ``scripts/test_checks.sh`` on the stitched database of
route-a0-2 (RTL 0b34845), and each made its check fail.

Two cases were rewritten before the first run. Removing rows did not shrink the core, because the database keeps
the core area apart from its rows, so the outline case now sets a smaller core area. The first orientation
case moved the memory as well as turning it, and the channel check fired together with the orientation
check. It now keeps the memory's outline in place.

The first run of the supplies check on the real design found a genuine fault: the buffers added by
placement and repair had no supply connection, since ``global_connect`` ran only in the grid and scan stages.
Placement and stitching now end with ``global_connect``, and the check passes.

Not covered by a case: the balance and synchronizer rules of the chain check, which the stitching cannot
break without editing its script. The wire-layer part of the routing-layer check first ran on a routed
database in route-a0-1 and stopped with ``invalid command name "odb::dbWireShapeItr"``, so it had never
worked. It now walks each wire by path, and the case above shows it failing. The same run showed the
outline check counting fill cells (84.8% utilization); fill and decap cells are now left out of
utilization and of the SLVT share.

Simulation checks
-----------------

The scan shift (``scripts/scan_shift.sh``) passed on the stitched database of the same placement
run: 7,701 flops in 9 chains, 1,208 shifts, in about 100 s. It was then run on two damaged copies of
that netlist, made by editing the written Verilog:

.. list-table::
   :header-rows: 1

   * - Case
     - What the check printed
   * - the scan input of flop 500 of chain 3 left unconnected
     - ``chain 3: FAIL, 948 flops listed, 0 of 261 shifts wrong and 261 unknown at scan_out[3]`` and
       ``first wrong flop is 500 of 948 ... the link from u_key_w1_h1.s6_rdata[155]$_DFF_P_ is broken``
   * - the scan input nets of flops 100 and 700 of chain 6 swapped
     - ``scan_out[6] follows scan_in[6] through 348 flops, not inverted`` and
       ``scan_shift: FAIL, 1 of 9 chains broken``

The four-state reset run (``scripts/xcheck.sh``) passed on the RTL of commit 68f4b65 in about 5 s.
On a copy of the RTL without the reset of the res_valid register it printed
``ERROR: res_valid unknown after core edge 4`` and ``xcheck: FAIL, 25 errors``, and on a copy
without the reset of the events-swept counter ``res_data has unknown bits after core edge 68`` and
``xcheck: FAIL, 198 errors``. Both scripts also exit non-zero when the database, the chain file,
openroad or ``$FLOW_HOME`` is missing.

Clock check
-----------

``scripts/check_clock.tcl`` holds each cluster's mean insertion delay and skew from the clock report
to the plan's 300 ps and 30 ps. On the report of the repair stage of run cts-a0-1 it failed on both,
as it should (every cluster over 300 ps, six over 30 ps of skew). On tests/cases/clock_report_unparsed.txt,
a cluster table with letters for figures, it stopped with ``unparsed line 'west region 12 a b c d'``,
and on a missing report with ``couldn't open``, both with a non-zero exit.

The check now also holds every SRAM's lead on its pin registers to 32 ps and needs all 16 SRAMs in
the report's SRAM table. On tests/cases/clock_report_sram_late.txt, an FF report with seven leads
set to 12.0 ps, it printed ``check clock_sram_lead: FAIL, 7 of 16 SRAMs lead their pin registers
by under 32.0 ps: u_key_w0_h0.u_bank0.u_ram/clk 12.0 ps, ...`` and exit 1. The unparsed case
still stops on the cluster table, as before.

The check now also holds the input registers' mean lead to 32 ps within 10 ps at SS and the
furthest port register to 44.4 ps at each corner, and needs both tables. On
tests/cases/clock_report_input_early.txt, an SS report whose input registers lead by 55.0 ps, it
printed ``check clock_input_lead: FAIL, 376 input registers lead by 55.0 ps, planned 32.0 ps
within 10.0 ps`` and ``check clock_port_skew: FAIL, 666 port registers between -57.5 and +11.3 ps
of the mean at ss, limit 44.4 ps`` and exit 1 (commit 3839ba2). The SRAM case, given both new
tables, still fails on its seven leads alone, and the unparsed case still stops on its cluster table.

The repair round's list of pins that lost their access point was tried by itself on the trial's
repair-round database: the name that the router had printed (with its backslashes) found
``u_request.s3_wdata\[225\]$_DFF_P_/D``, and a made-up name found no pin, on which the round
stops with ``no pin``. That lookup ran in a script of its own, not inside flow/eco2.tcl. The
round's own use of the list is recovery-a0-1's second attempt (runs/hold_cells.rst).

On the new floorplan (stitched database of run route-a0-3), tests/cases/memory_narrow_channel.tcl
failed the memory row check with ``channel of 13.015 um, under 15.0``, the key channels' width;
every other case under tests/cases failed its own check as before (``scripts/test_checks.sh``).

ECO guards
----------

The third ECO round (``flow/eco3.tcl``) stops if any cell changed other than by a swap between
threshold-voltage flavours. On a copy of the script that also resized one of round two's repeaters
after the swaps, run on round two's database, it stopped with ``third ECO round changed
eco2_repeater_buffer_036596 from BUFx6f_ASAP7_75t_R to BUFx12f_ASAP7_75t_R`` and exit 1.

The guards of the repair round and the slew round (``flow/eco2.tcl``, ``flow/eco4.tcl``) stop on
any router or antenna violation left. Both rounds have ended at 0 violations in every build, so on
22 December we cut each guard's lines out of its script as committed and ran them in tclsh on short
route logs, with the antenna count given by hand rather than by ``check_antennas``:

.. list-table::
   :header-rows: 1

   * - Route log, antenna nets
     - What the repair round's guard printed (the slew round's alike)
   * - last line ``Number of violations = 0``, 0
     - nothing, exit 0
   * - last line ``Number of violations = 3``, 0
     - ``repair round left 3 violations and 0 antenna nets``, exit 1
   * - no count at all (a route stopped by ``DRT-1231``), 0
     - ``repair round left unknown violations and 0 antenna nets``, exit 1
   * - last line ``Number of violations = 0``, 2
     - ``repair round left 0 violations and 2 antenna nets``, exit 1

The guards have not been seen to fail inside an OpenROAD session on a real route. The one real
route that stopped, the repair round of run ``hold-cells-trial-2-route`` (runs/hold_cells.rst), ended
on the router's own ``DRT-1231`` error before the guard's lines were reached. The stage exited 1 and
wrote no database, which is the outcome that the guard's third row stands for.

Integration load test
---------------------

``make integration-load-cases`` (``scripts/test_integration_load.sh``) damages a copy of one of
A0's views with a sed script from tests/cases/ and runs the load test at SS on it. It fails unless
the test exits non-zero with a FAIL line. On the views of run views-a0-1 (runs/views.rst) both
cases failed, and the undamaged views passed ``make integration-load``.

.. list-table::
   :header-rows: 1

   * - Case
     - What the test printed
   * - views_lef_pin_removed.sed: the abstract without PIN req_valid
     - ``FAIL top port req_valid does not reach u_fdb/req_valid``,
       ``FAIL req_valid has no pin in the abstract view``, ``FAIL no setup arc from core_clk to
       req_valid``, ``FAIL req_valid is not constrained for setup``, 6 problems
   * - views_liberty_pin_removed.sed: the SS Liberty without pin res_valid
     - ``FAIL reading cordoba_fdb_top: [WARNING STA-0201] ... instance u_fdb port res_valid not
       found``, ``FAIL res_valid has no pin in the Liberty view``, ``FAIL no clock-to-output arc
       from core_clk to res_valid``, ``FAIL res_valid is not constrained for setup``

Reading the damaged Liberty also printed ``[WARNING ORD-2002] Liberty cell cordoba_fdb pin
res_valid missing from LEF macro``, which names the two views the wrong way round. It still
counts as a failure, since any warning while a view is read fails the test.

Before B0's views existed, ``make integration-load-b0`` stopped at its first step with
``FAIL build/cordoba_fdb_b0/views/cordoba_fdb.lef is missing or older than the final
database`` for each view it reads, and ran no OpenROAD session. It did the same for all six views
once the stand-in's final database had been touched after its views were written. On the B0
stand-in (A0's layout at 888.8 ps) it failed with ``FAIL request misses its setup budget inside
the block by 23.6 ps``, a real miss that the timing model alone had passed. Not covered by a case:
a missing arc with the pin still present (sed cannot drop a timing group safely), and an unparsed
line in the arrival or port-slack file. The stale-view test goes by file date alone.

B0 round guard
--------------

Both B0 rounds end with a guard (``check_swaps_only`` in eco/b0.tcl) that stops the round if any
cell was added or removed, or changed other than between the R, L and SL flavours of one cell.
``make b0-cases`` runs round one once for each case under tests/cases/eco_b0, which damages the
database just before the guard, and fails unless the round stops with the message that the case
expects. All three cases ran on A0's final database of run eco3-a0-1, with the guard of commit
e896d18, and each stopped round one with exit 1:

.. list-table::
   :header-rows: 1

   * - Case
     - What the round printed
   * - resized_buffer.tcl: the first BUFx4f buffer resized to BUFx12f
     - ``round1 changed wire20699 from BUFx4f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L``
   * - added_buffer.tcl: a new BUFx2 instance
     - ``round1 added case_added_buffer``
   * - removed_filler.tcl: one filler cell removed
     - ``round1 removed 1 instances``

The first version of the guard compared instance counts before names, so the added buffer
stopped the round with ``180320 instances, 180319 at the start``. It now names added cells first.

The rounds also stop when the least hold slack ends under 5 ps (the hold floor). A round undoes
its own swaps on every hold path under the floor first, so only a change outside the round can
reach it, and the case is therefore applied after that repair, ahead of both the floor and the
guard (from commit 9de315c on). The fourth case, register_slvt.tcl, swaps the launching register
of the least-hold path at FF to its SLVT flavour, a change that the guard itself allows. On A0's
final database of run release-1.0-rebuild-2, ``make b0-cases`` ran all four cases in 7 min 36 s,
and each stopped round one with exit 1 and the expected message::

    case: case_added_buffer added
    Error: round1.tcl, 36 round1 added case_added_buffer
    case: u_readback.s10_data\[243\]$_SDFF_PP0_ from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, its path 9.4 ps of hold before, least hold -1.0 ps after
    Error: round1.tcl, 34 round1 hold -0.963285 ps is under 5.0 ps
    case: FILLER_0_6580 removed
    Error: round1.tcl, 36 round1 removed 1 instances
    case: wire20189 resized to BUFx12f_ASAP7_75t_L
    Error: round1.tcl, 36 round1 changed wire20189 from BUFx4f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L

Moving the case ahead of the floor changes nothing in a round run without a case, but B0 of the
release was made by the rounds of commit 4ab5bd6, which apply the case inside the guard.

B0 equivalence runs
-------------------

``make b0-equiv`` passes a round only when sign-off's report gives equivalence, the freeze,
placement, slack and every goal but the three bench goals as passed. ``make b0-equiv-case`` runs it
on a copy of round one's database that each script under tests/cases/b0_equiv has damaged, and
fails unless ``make b0-equiv`` exits non-zero with the line that the script expects. The one case,
and_to_or.tcl, swaps the first AND2x2 gate by name (``_26074_``) for the OR2x2 of its flavour,
which has the same footprint and pins. At commit e730699 it took 2 min 30 s, and ``make b0-equiv``
exited 2 on the damaged round with both logic checks failing::

    FAIL  frozen       9 of 10 items passed, 88 s
            fail logic: 54 changes: u_group.u_repair.batch_leafs[0] (its logic differs from _26074_.Y, ...
    FAIL  equiv        5 of 6 items passed, 100 s
            fail registers: 53 of 7703 registers' next states differ from the synthesised netlist: ...
    SIGNOFF FAIL cordoba_fdb_b0 (not signed off): 2 passed; failed: equiv, frozen, goals; not run: ...
    equiv_cases/and_to_or: failed (signoff exit 1), see build/signoff/cordoba_fdb_b0_equiv_cases_and_to_or/report.json

Placement and slack passed on it, and ``eco_touched_pct`` rose from 0.29514 to 0.2975, since the
swap counts as one more resized cell. Not covered by a case: a round that breaks only placement,
slack or the touched share.

Chain check with delay cells
----------------------------

The chain check traced the chains through BUF cells only. Hold repair now also uses the kit's
delay cells (HB4xp67), some of them on shift paths, and on the final database of run recovery-a0-1
the check failed although the chains were whole::

    check chains: FAIL
      chain 0 does not reach scan_out[0]
      u_core_reset.align_q\[0\]$_DFF_P_ is on no chain

The scan shift simulation of the same netlist had passed all nine chains. The check now counts HB
cells as buffers, and on that database it passes with the simulation's chain lengths::

    check chains: ok (lengths 951 948 947 948 947 947 948 947 114)

chain_broken.tcl, run by hand with ``CHECK_ONLY=chains`` on the same final database, still makes it
fail::

    case: u_core_reset.align_q\[0\]$_DFF_P_ cut off from u_group.u_repair.swept_q\[1\]$_SDFFE_PP0P_
    check chains: FAIL
      chain 0 does not reach scan_out[0]
      u_core_reset.align_q\[0\]$_DFF_P_ is on no chain
