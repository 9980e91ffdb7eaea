Hold-repair cells
=================

Release 1.0's final A0 database holds 5,324 hold cells against the well under 3,000 that the closure work
aimed at. We counted them by the unit whose register launches the path that each one delays and the
unit that captures it (``make hold-cells``, scripts/hold_cells.tcl, which looks through the port
buffers so that a port's chain counts once). The counts below come from run ``release-1.0-rebuild``,
the rebuild from an empty build folder, at the repair stage and at global route. Those stages gave
exactly the figures of the earlier builds (5,091 cells after repair, 5,210 at global route), so the
picture holds for the released database, which adds the closing ECO's 114. The recovery flow
that came out of this work brought A0 to 2,752 and signed off both revisions (runs recovery-a0-1 and
recovery-b0-1, in the last section).

Where they are
--------------

Almost half sit on the 377 request inputs. Each input bit carries a chain of about six BUFx2::

    hold cells 5210 in cordoba_fdb
        5091  BUFx2_ASAP7_75t_R
         119  BUFx4_ASAP7_75t_R
    by launch and capture unit
        1822  port req_flow -> u_request
         420  u_group -> u_group
         359  u_readback -> u_readback
         325  port req_mac -> u_request
         251  u_request -> u_request
         188  u_readback -> u_group
         170  u_request_pipe -> u_request_pipe
          98  u_key_w1_h1 -> u_key_w1_h0
          96  port req_tag -> u_request
          93  port req_bd -> u_request

The request ports with the scan inputs take 2,367 of the 5,210 cells at global route. The
specification's port budget allows the data to change at the mean clock arrival (a minimum input
delay of 0 ps), and that arrival is taken at a register's clock pin on the early side, while the
input register's clock is taken on the late side. Before repair, at FF, the worst input misses hold
by 58.5 ps::

    334.6 ^ u_request_pipe.s5_wdata[29]$_DFF_P_/CLK     reference pin, early
      0.0   input external delay
    359.0 v u_request.s1_flow[126]$_DFF_P_/D             data arrival
    402.1 ^ u_request.s1_flow[126]$_DFF_P_/CLK           late, 5% derate
      8.0   clock uncertainty
      7.5   library hold time
    -58.5   slack (VIOLATED)

Of the 67.5 ps between the two clock pins, about 37 ps is the 5% derate on either side, applied to
the whole tree since no pessimism is removed between a port's reference pin and a register, and
about 31 ps is the input register's clock arriving later than the mean. With the 15 ps hold margin
of the repair stage, each input needs about 75 ps of delay at FF, and a BUFx2 gives about 13 ps
there. The kit's delay cells HB1xp67 to HB4xp67 (HB4xp67 about 34 ps at FF with a light load) are
outside the flow's cell set, since the platform's don't-use pattern ``*xp*_ASAP7*`` excludes them
along with the weak gates.

The other half sits on register paths inside and between clusters. The group region leads with 420,
where the skew within the cluster is largest (46.6 ps at SS, 53.9 ps at FF in signoff-a0-3).

Trial with the delay cells
--------------------------

Run ``hold-cells-trial`` took the tree of release-1.0-rebuild (its cts.odb) and ran the repair,
scan-shift hold and global-route stages of the same flow with one added line in ``set_stage_rules``
(flow/backend.tcl), not committed::

    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

Repair then used HB4xp67 alone::

    [INFO RSZ-0046] Found 2578 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2924 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Flow as released (release-1.0-rebuild)
     - Delay cells allowed (hold-cells-trial)
   * - hold cells
     - 5,210
     - 2,986
   * - of them on request and scan inputs
     - 2,367
     - 758
   * - cells (taps and fill apart), cell area
     - 42,159, 6,493.5 um2
     - 39,921, 6,400.8 um2
   * - setup at SS, 925.9 ps
     - +6.1 ps
     - +20.6 ps
   * - hold at FF
     - -19.4 ps, 9 endpoints
     - -24.1 ps, 17 endpoints
   * - global-route overflow, wire use
     - 0, 21.55%
     - 0, 21.38%

The trial gains 14.5 ps of setup at global route and removes 2,224 cells. Its worst hold miss at FF
is of the kind that the closing ECO repairs on the released database, a result channel's read
register into a group memory's address register (``u_result_w0.s6_rdata[6]`` to
``u_group.g_pins[0].u_pins.addr[6]``). It was not routed, so its routed timing, its closing ECO and
B0 on it are unknown.

The change was not taken into A0. Release 1.0 is signed off on the flow as it stands, B0 freezes
A0's database, and the trial alone still leaves about 3,000 hold cells once the closing ECO adds its
own.

Trial with an early branch for the input registers
--------------------------------------------------

Sign-off allows each port register to sit up to 5% of the period (46.3 ps at 925.9 ps) from the
mean arrival, and the 666 port registers sat between 8.2 ps early and 16.0 ps late at SS after
repair in release-1.0-rebuild-2 (``clock_repair_ss.txt``). Run ``hold-cells-trial-2`` used that
room. It started from the stitched database of that run, kept the delay cells of the first trial, and
changed the tree stage (flow/cts.tcl) in a work tree, not committed: the 376 registers that a
request port reaches through buffers went on a second root of the west region,
``clock_local_inputs``, driven from the west region's trunk tap and grown by the builder like the
other roots, and the branch balancing aimed that root 35 ps ahead of the latest branch instead of
level with it. The builder's own tree for 376 registers came out 39 ps ahead, so no delay buffer
went in front of it. Then came the repair, scan-shift hold and global-route stages as committed.
The tree stage's branch means, and the clock report after repair at SS::

    branch clock_local_west                                          498.1 ps
    branch clock_local_inputs                                        463.1 ps

    clock          mean    ports earliest   latest  furthest port register
    core_clk      503.3      666    -43.0     14.2  u_request.s1_flow[210]$_DFF_P_/CLK +43.0

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Flow as released
     - Delay cells
     - Delay cells and early inputs
   * - hold cells
     - 5,210
     - 2,986
     - 2,634
   * - of them on request and scan inputs
     - 2,367
     - 758
     - 383
   * - cells (taps and fill apart)
     - 42,159
     - 39,921
     - 39,584
   * - setup at SS, 925.9 ps
     - +6.1 ps
     - +20.6 ps
     - +40.1 ps
   * - hold at FF
     - -19.4 ps, 9 endpoints
     - -24.1 ps, 17 endpoints
     - -28.6 ps, 14 endpoints
   * - furthest port register from the mean after repair, SS and FF
     - 16.0 and 14.9 ps (late)
     - not reported
     - 43.0 and 24.7 ps (early)
   * - global-route overflow
     - 0
     - 0
     - 0

Each input now takes about one HB4xp67, and the worst hold miss at FF is again a result channel's
read register into a group memory's address register (``u_result_w0.s6_rdata[7]`` to
``u_group.g_pins[3].u_pins.addr[7]``), which the closing ECO repairs. The worst setup path moved to
a key channel's read into the read-back stage (``u_key_w1_h0.s6_read`` to
``u_readback.s7_data[160]``). The setup gain is not all the early inputs' doing, since the
delay cells change the placement of the whole repair stage; it was not separated.

The trial stays outside A0 for the same reasons as the first one, and it has three costs that a
new A0 build would have to settle. The furthest input register sits 43.0 ps from the mean at SS,
close to sign-off's 46.3 ps, and sign-off did not judge the trial. The project's clock check counts
the early branch into the west region's skew (55.2 ps at SS), so that check would need the input
registers as a cluster of their own, with their lead stated in the specification as the SRAM lead
is. And the trial was not routed at first (its route follows below). With the closing ECO's
usual 100 or so, it points to about 2,750 hold cells: under 3,000, but not well under. The rest
sits on register paths inside and between clusters (346 in the group region, 288 in the read-back
registers), and their number follows the skew within the clusters, which the tree does not meet
(signoff/pending, clock_skew).

Second trial routed
-------------------

Run ``hold-cells-trial-2-route`` took the second trial's global-route database on through the
detailed route and the closing ECO's repair round, with the flow of commit 532973c and the delay
cells allowed (the tree stage's change acts only before global route). Detailed routing at 8
threads ended clean in 78 minutes against the release build's 85::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 977934 um.

Extracted, before the repair round (``eco2_before.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (release-1.0-rebuild-2)
     - Second trial
   * - hold cells
     - 5,210
     - 2,634
   * - setup at SS, 925.9 ps
     - -3.0 ps, TNS -3.0 ps, 1 endpoint
     - -29.1 ps, TNS -47.8 ps, 2 endpoints
   * - hold at FF
     - -10.2 ps, TNS -51.4 ps, 12 endpoints
     - -7.6 ps, TNS -23.8 ps, 7 endpoints
   * - setup at FF, hold at SS
     - +258.9 ps, +18.4 ps
     - +225.4 ps, +18.7 ps
   * - wire length, detailed-route time
     - 985,923 um, 85 min
     - 977,934 um, 78 min

Setup fell by 69 ps from global route (+40.1 ps) to the extracted route, where the release build
fell by 9. The worst path, ``u_key_w1_h1.s5_bank`` to ``u_key_w1_h1.s6_match[1]``, spends 232 ps
at one XOR2x2 behind a BUFx5 that drives 44 fF of routed wire. We did not look further into why
that net came out longer than at global route. The repair round mended both setup endpoints with
14 resizes (13 of them threshold swaps) and 3 pin swaps, and the hold endpoints with 51 buffers::

    final |       0 |      14 |        0 |      0 |     3 |    +0.0% |   11.558 |        0.0 |        0.0 |      0 | u_readback.s7_data\[253\]$_DFF_P_/D
    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 51 hold buffers.

That would make 2,685 hold cells after the round, where the release build's round added 114.

The round's incremental route did not finish. In its second optimization pass the router stopped
the session::

    [ERROR DRT-1231] Pin u_request.s3_wdata\[225\]$_DFF_P_/D does not have access point
    Error: eco2.tcl, 189 DRT-1231

The stage failed, so no database was written. We ran it again with the neighbour rule of the
rerouting widened to the rows above and below each rerouted cell (a change to the copy of
``flow/eco2.tcl``, not committed), and it stopped at the same pin in the same pass after
77 minutes. A replay of the round up to the route then showed that neither that register, its D
net (``u_request.s2_wdata[225]``) nor any cell within 3 um of it in its own row or the rows beside
it had changed or lost its wires. The router lost an access point on an untouched pin. The third
attempt below therefore destroyed that pin's nets as well.

Third attempt, to the final database
------------------------------------

A third attempt destroyed the wires of that register's nets as well, clock apart, with the wider
neighbour rule kept (both changes in the copy of ``flow/eco2.tcl`` only). Its first run passed the
point where the first two had stopped, and was stopped at 90% of the second pass to land the
records. A rerun stopped at once, since a Tcl list had stripped the backslashes from the
register's name (``trial: u_request.s3_wdata[225]$_DFF_P_ not found``). The next run, with the
name quoted, ran the round, then the swap round, the slew round and the finish stage of the
committed flow, and then ``signoff run`` on the trial's final database. The incremental route ended clean this time, after seven iterations and
94 minutes for the stage::

    repair round: 118 cells added, 14 resized or moved, 67 slew repeaters
    nets rerouted: 288 (0 of them from the route's violations), and those of 7419 cells beside them
    detailed route: 0 violations after the last iteration

The swap round made no swap, and the slew round added 6 buffers, resized 3 cells and rerouted
clean. Final database, against the released A0 (signoff-a0-3):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 as released
     - Third attempt
   * - hold cells
     - 5,324
     - 2,685 (2,603 HB4xp67, 82 BUFx4)
   * - cells (taps and fill apart), utilization
     - 42,353, 52.8%
     - 39,708, 52.6%
   * - setup at SS, 925.9 ps
     - +9.1 ps
     - +16.0 ps
   * - hold at FF and SS
     - +9.4 and +18.3 ps
     - +7.1 and +18.8 ps
   * - setup at SS, 888.8 ps
     - -28.0 ps, TNS -186.5 ps, 15 endpoints
     - -21.1 ps, TNS -155.6 ps, 24 endpoints
   * - SLVT share
     - 9.9%
     - 10.7%
   * - port-register skew at SS (sign-off, core_clk)
     - 18.4 ps
     - 55.0 ps, over the 46.3 ps limit
   * - clock slew at TT (sign-off)
     - 59.3 ps
     - 68.2 ps, over the 60 ps limit, at 4 of 7,703 clock pins
   * - skew within the west region, SS and FF (own check)
     - 33.0 and 30.9 ps
     - 57.7 and 45.3 ps
   * - SRAM lead (own check)
     - 30.9 ps at FF on u_group_mem1, under 32 ps
     - 32 ps or more on all 16
   * - power at TT, IR drop on VSS
     - 142.2 mW, 1.25%
     - 142.1 mW, 1.25%

Sign-off does not pass the trial. Every other group passes, DRC and LVS included::

    fail port_skew/func/SS/core_clk: 0.05505 ns (at most 0.046295), u_request.s1_flow[210]$_DFF_P_/CLK at 0.4352, mean 0.4902; 370 of 666 port registers over
    fail slew/func/TT: 68.157 ps (at most 60), u_group.u_repair.g_sweep[2].u_sweep.clear_q[3]$_DFF_P_/CLK; 4 of 7703 pins over
    SIGNOFF FAIL cordoba_fdb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The input branch was aimed 35 ps ahead of the latest branch. The builder made it 39 ps, repair
43.0 ps, and the extracted route 55.0 ps at SS for the furthest input register (41.9 ps at TT,
35.4 ps at FF). The lead grew by about 12 ps from global route to the extracted route, and with
376 of the 666 port registers on that branch they also pull the mean, so 370 of them end over the
limit. The clock slew miss sits on four registers of one repair sweep in the group region. They hang on
one leaf net of the builder's tree (``clknet_leaf_6_clock_local_u_group``), where a BUFx16f drives
20 registers spread over 31 by 32 um. The slew round did not resize that leaf's buffer, and we did
not look further into why.

The trial shows that the hold cells can be brought to about 2,700 through the whole flow, with
better setup at both clocks. It cannot become A0 as built, because of the port-register skew. A
next revision would keep the delay cells, aim the input branch at about 20 ps, so that the
routed lead stays inside 46.3 ps with the measured 12 ps move, and settle the input branch's
place in the clock plan and in the own clock check. It would also take the reroute of a named
register's nets into ``flow/eco2.tcl``. A0 stays as released, and the trial's changes are not
committed.

Recovery flow at global route
-----------------------------

The trials' changes went into the flow at commit 3839ba2, with what they had taught. Hold repair
may use the delay cells (``repair_hold`` in flow/backend.tcl lifts the don't-use for the repair
call alone, and the global-route stage's own hold pass takes HB4xp67 as well). The request input
registers hang below ``clock_local_inputs`` and lead the other registers by 22 ps at SS after the
tree, about 20 ps less than in the trial. Clock leaves whose sinks span over 48 um are split. The
repair round reruns once in a new session when the router stops on DRT-1231, with the pins that
it names rerouted. Two builds from the stitched database of release-1.0-rebuild-2 were judged at
global route, 4 threads.

Run ``recovery-groute-1`` counted the delay buffers of the input branch from one timing, and the
last one overshot: 2 BUFx4 and a BUFx2 gave a lead of 15.5 ps at SS and 7.7 ps at FF after repair,
against the 8 ps at FF from which one delay cell per input is enough. The global-route stage's
hold pass still used BUFx4. Run ``recovery-groute-2`` added the buffers one at a time, timed after
each (BUFx4 21 ps, BUFx4 21 ps, BUFx12f 14 ps, lead 19.5 ps at SS and 9.2 ps at FF), and gave that
pass HB4xp67. The tree stage split 21 leaves, the widest 19.7 by 72.4 um. The review of the
change (doc/design_review.rst, R22 to R27) came after the first of these runs.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - release-1.0-rebuild
     - recovery-groute-1
     - recovery-groute-2
   * - hold cells
     - 5,210
     - 2,823 (2,769 HB4xp67, 54 BUFx4)
     - 2,694 (all HB4xp67)
   * - of them on req_flow, req_mac, req_tag and req_bd
     - 2,336
     - 548
     - 434
   * - cells (taps and fill apart)
     - 42,159
     - 39,840
     - 39,706
   * - setup at SS, 925.9 ps
     - +6.1 ps
     - +38.8 ps
     - +40.5 ps
   * - hold at FF
     - -19.4 ps, 9 endpoints
     - -21.2 ps, 13 endpoints
     - -20.4 ps, TNS -317.4 ps, 31 endpoints
   * - input lead after repair, SS and FF (own clock report)
     - none (16.0 ps late)
     - 15.5 and 7.7 ps
     - 19.5 and 9.2 ps
   * - furthest port register after repair, SS
     - 16.0 ps
     - 18.4 ps
     - 22.2 ps
   * - global-route overflow, SLVT share
     - 0, 9.9%
     - 0, 10.7%
     - 0, 10.8%

After repair every cluster of recovery-groute-2 is within 30 ps of skew on the flow's estimate,
the input registers at 24.5 ps at SS and 13.3 ps at FF (the latest of them is
``u_request.s1_op[1]``, which placement puts in the first key channel's band, on that cluster's
root). The 31 hold endpoints left at global route are again a result channel's read registers into
a group memory's address registers (``u_result_w0.s6_rdata[67]`` to
``u_group.g_pins[3].u_pins.addr[3]``, -20.4 ps). The pass delays an endpoint only where its setup
slack covers three times the cell's delay at FF, and with HB4xp67 that held back more of them than
BUFx4 did, so the closing ECO repairs them. The worst setup path is a key channel's bank select
into its compare (``u_key_w1_h1.s5_bank`` to ``u_key_w1_h1.s6_match[1]``, +40.5 ps). The
recovery-groute-2 configuration went on to the A0 build below.

Recovery A0 and B0 builds
-------------------------

Run ``recovery-a0-1`` is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` with the flow of commit
3839ba2, in the build folder of recovery-groute-2, so it took that run's stages up to global route
as they were.
Detailed routing at 8 threads ended clean in 67 minutes (4,019 s), from 17,544 violations in the first
iteration. Extracted, before the repair round (``eco2_before.txt``)::

    setup ss: worst slack -18.9 ps, wns -18.9 ps, tns -33.8 ps, 4 failing endpoints
    hold ff: worst slack -8.0 ps, wns -8.0 ps, tns -39.6 ps, 12 failing endpoints
    setup ff: worst slack 238.8 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints
    hold ss: worst slack 24.2 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints

Setup fell by 59 ps from global route (+40.5 ps), where release-1.0-rebuild fell by 9 and the
second trial by 69. The worst endpoint is the same at both points, a key match register of the
second way's slots 4 to 7 (``u_key_w1_h1.s6_match[1]``), and we timed the same path through the
same cells in a session on each database. Its bank select launches at x = 509 um in its own
channel, the selected key bit then runs west through two BUFx6f to a compare cell at x = 211 um,
beside way 0's result pair, where the placer also put that bit's read-back register, and the
compare's result returns east to the match register in the group region at x = 324 um. The clock
moved in its favour by 8 ps, and the data path grew by 61 ps, nearly all of it on three wires of
107 to 140 um in the south strip:

.. list-table::
   :header-rows: 1

   * - Net (driver, load)
     - Wire capacitance, global route and extracted
     - Wire delay at SS
   * - place14177 to place14176, 107 um
     - 23.4 and 32.8 fF (+40%)
     - 22.7 and 45.5 ps
   * - place14176 to the compare cell ``_40679_``, 139 um
     - 32.9 and 37.1 fF (+13%)
     - 74.8 and 86.6 ps
   * - place13325 to ``u_key_w1_h1.s6_match[1]``, 113 um
     - 26.9 and 32.5 fF (+21%)
     - 49.7 and 64.6 ps

The platform's resistance and capacitance per layer, which global routing uses, come from a
correlation on other designs, and the strip that carries the east-west buses is more crowded than
they were, so its long wires see more coupling than the estimate. Release 1.0's worst path had less
wire in it. The repair round mends the four endpoints, so we did not widen the estimate for the
whole block, which would have cost repair cells on every long net for four paths. In the first session of the run, the repair round gave 218 loads a slew repeater and repaired hold
with 58 delay cells on 73 endpoints, and its incremental route then stopped after 51 minutes on an
untouched register pin::

    [ERROR DRT-1231] Pin u_result_w1.s6_rdata\[0\]$_DFF_P_/SI does not have access point
    eco2: lost access points: u_result_w1.s6_rdata\[0\]$_DFF_P_/SI
    eco2: running flow/eco2.tcl, attempt 2

The stage took the pin from the router's message and started again in a new session, which was
still routing when work stopped. The stage now keeps that list while the detailed route it was
found on stays (commit 0adb3f7). This list predated the change, so we wrote the file that ties it
to the detailed route by hand before the run went on, and the round then ran once, with that
register's nets rerouted, and routed clean in 91 minutes::

    repair round: 130 cells added, 7 resized or moved, 72 slew repeaters
    nets rerouted: 288 (0 of them from the route's violations, those of 1 cells for lost access points), and those of 3544 cells beside them
    detailed route: 0 violations after the last iteration
    setup ss: worst slack 6.3 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints
    hold ff: worst slack 8.6 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints

The swap round made no swap, and the slew round added 12 buffers and resized one cell, routed
clean. On the final database the command gave SIGNOFF PASS::

    SIGNOFF PASS cordoba_fdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own chain check failed on that database, because it traced the chains through
BUF cells only, and hold repair now puts HB4xp67 cells on the shift paths. The scan shift simulation
of the same netlist passed through all nine chains (951, 948, 947, 948, 947, 947, 948, 947 and 114
flops). The check now counts the delay cells as buffers, and passes with those lengths
(runs/flow_checks_bad_inputs.rst). The clock rows of signoff/pending are the open own checks.
The SRAM lead is met now, at 37.7 ps or more at FF against the derived 32 ps.

B0 was made from this database by eco/ as it stands (run ``recovery-b0-1``). No report of the new
database asked for a change in eco/. Round one swapped 162 gates to SLVT in six passes, from
-29.2 ps (TNS -210.9 ps, 20 endpoints) to +5.4 ps at 888.8 ps, round two had nothing to do, and
``make b0-signoff SIGNOFF_FLAGS="--record -j 8"`` gave::

    SIGNOFF PASS cordoba_fdb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make b0-equiv`` on both rounds is in runs/eco_b0.rst. The views of both revisions were written
again and both load tests passed (runs/views.rst).

Before and after
----------------

Release 1.0 is run release-1.0-rebuild-2 (commit 4ab5bd6), the same figures as signoff-a0-3 and
signoff-b0-4. The recovery runs are recovery-a0-1 and recovery-b0-1 (flow of commit 0adb3f7).
Sign-off's figures are at SS unless a corner is named, and every slack and power figure is an
estimate, because the SRAMs have typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, release 1.0
     - A0, recovery-a0-1
     - B0, release 1.0
     - B0, recovery-b0-1
   * - hold cells
     - 5,324 (5,205 BUFx2, 119 BUFx4)
     - 2,752 (all HB4xp67)
     - A0's
     - A0's
   * - cells (taps and fill apart), cell area
     - 42,353, 6,513.5 um2
     - 39,848, 6,413.1 um2
     - A0's
     - A0's
   * - routed utilization
     - 52.8%
     - 52.7%
     - 52.8%
     - 52.7%
   * - power at TT on the workload, of it leakage
     - 142.2 mW, 2.19 mW
     - 142.4 mW, 2.19 mW
     - 144.9 mW, 2.19 mW
     - 145.1 mW, 2.19 mW
   * - SLVT share
     - 9.9%
     - 10.8%
     - 10.2%
     - 11.2%
   * - setup, func, SS / TT / FF (shift at SS)
     - +9.1 / +180.1 / +260.3 ps (+481.6)
     - +7.9 / +191.7 / +254.0 ps (+483.9)
     - +5.8 / +143.0 / +223.2 ps (+481.6)
     - +5.4 / +172.3 / +229.2 ps (+483.9)
   * - hold, both modes, SS / TT / FF
     - +18.3 / +20.8 / +9.4 ps
     - +23.8 / +19.1 / +8.8 ps
     - +18.3 / +20.8 / +9.4 ps
     - +23.8 / +19.1 / +8.8 ps
   * - A0's database at 888.8 ps (flow's route report)
     - -28.0 ps, TNS -186.5 ps, 15 endpoints
     - -29.2 ps, TNS -210.9 ps, 20 endpoints
     -
     -
   * - instances touched by eco/
     -
     -
     - 125 (0.30%)
     - 162 (0.41%)
   * - port-register skew, core_clk, SS / TT / FF (limit)
     - 18.4 / 14.9 / 13.8 ps (46.3)
     - 43.7 / 35.5 / 32.0 ps (46.3)
     - 18.4 / 14.9 / 13.8 ps (44.4)
     - 43.7 / 35.5 / 32.0 ps (44.4)
   * - input branch's lead, SS and FF (own clock report)
     - none, the inputs hang on the west region's tree
     - 41.7 and 29.9 ps (furthest 45.8 and 33.5 ps)
     - A0's
     - A0's
   * - clock slew at TT (limit 60 ps)
     - 59.3 ps
     - 46.5 ps
     - 59.3 ps
     - 46.5 ps
   * - SRAM leads at FF, least and most of 16 (derived 32 ps)
     - 30.9 ps (u_group_mem1) to 74.4 ps
     - 37.7 ps (u_key_w1_h1 bank 0) to 75.7 ps
     - A0's
     - A0's

B0 keeps A0's tree and placement, so its clock figures and hold cells are A0's. Hold cells by the
unit that captures the delayed path (``make hold-cells``), with the request ports under u_request:

.. list-table::
   :header-rows: 1

   * - Capturing unit
     - Release 1.0
     - recovery-a0-1
   * - u_request (of it from req_flow, req_mac, req_tag, req_bd)
     - 2,681 (2,336)
     - 669 (434)
   * - u_group
     - 843
     - 593
   * - u_readback
     - 510
     - 448
   * - u_request_pipe
     - 271
     - 239
   * - the four key channels
     - 587
     - 466
   * - the two result channels
     - 124
     - 123
   * - u_output, top-level logic and the rest
     - 308
     - 214

We did not count all cells by unit, because the cells that placement and repair add carry no unit
in their names. Clock insertion and skew per cluster, from the own clock report on each final
database (mean insertion and skew in ps):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Release 1.0, SS
     - recovery-a0-1, SS
     - Release 1.0, FF
     - recovery-a0-1, FF
   * - input registers (376)
     - in the west region
     - 452.5, 28.7
     - in the west region
     - 323.4, 16.6
   * - west region
     - 486.0, 33.0
     - 475.5, 27.2
     - 350.9, 30.9
     - 333.9, 28.4
   * - channel u_key_w0_h0
     - 478.8, 17.5
     - 476.8, 25.5
     - 343.4, 19.6
     - 332.7, 23.9
   * - channel u_key_w0_h1
     - 498.5, 22.5
     - 493.7, 31.8
     - 361.2, 18.7
     - 348.3, 28.7
   * - channel u_result_w0
     - 494.9, 28.2
     - 497.5, 35.2
     - 358.6, 31.0
     - 352.0, 43.5
   * - group region
     - 509.3, 46.6
     - 515.5, 30.4
     - 374.6, 53.9
     - 379.8, 33.6
   * - channel u_result_w1
     - 495.3, 18.7
     - 502.0, 19.4
     - 360.8, 14.7
     - 367.0, 13.9
   * - channel u_key_w1_h0
     - 481.1, 23.1
     - 483.9, 23.3
     - 340.6, 18.4
     - 343.1, 18.5
   * - channel u_key_w1_h1
     - 470.7, 20.2
     - 472.5, 20.4
     - 334.7, 18.7
     - 336.4, 18.8
   * - evt_clk
     - 228.9, 13.9
     - 225.8, 19.7
     - 152.9, 3.7
     - 150.2, 9.9

The sixteen SRAM clock pins lead their pin registers at FF by (recovery-a0-1, ps): key way 0
69.9, 65.0, 65.0, 73.6; result way 0 68.5, 64.1; group 47.5, 40.8, 65.5, 66.7; result way 1
73.1, 75.7; key way 1 62.6, 62.3, 37.7, 49.4.

The worst paths at each corner, sign-off's lines (A0, func)::

    setup/func/SS 0.007939 ns, u_key_w1_h1.s5_key[15]$_DFF_P_/QN to u_key_w1_h0.s6_match[3]$_SDFF_PP0_/D
    setup/func/TT 0.19166 ns, u_key_w1_h1.u_bank0.u_ram/rd_out[118] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D
    setup/func/FF 0.25401 ns, u_key_w1_h1.u_bank0.u_ram/rd_out[99] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D
    hold/func/SS 0.023842 ns, u_group.u_group_mem3.u_ram/rd_out[27] to u_group.u_repair.g_sweep[3].u_sweep.held_q[27]$_DFF_P_/D
    hold/func/TT 0.019104 ns, u_request_pipe.s6_member_index[14]$_DFF_P_/QN to u_key_w0_h1.s4_wdata[82]$_DFF_P_/SI
    hold/func/FF 0.008793 ns, u_result_w0.s6_rdata[19]$_DFF_P_/QN to u_group.g_pins[0].u_pins.addr[3]$_DFF_P_/D

and B0's at 888.8 ps, where only the setup lines differ::

    setup/func/SS 0.005412 ns, u_key_w1_h1.s6_read$_SDFF_PP0_/QN to u_readback.s7_data[203]$_DFF_P_/D
    setup/func/TT 0.17226 ns, u_key_w1_h1.u_bank0.u_ram/rd_out[102] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D
    setup/func/FF 0.22921 ns, u_key_w1_h1.u_bank0.u_ram/rd_out[118] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D

The input branch's lead grew from 19.5 ps at SS after repair to 41.7 ps on the final database,
22 ps, where the trial had moved by 12. It is inside the specification's 32 ps within 10 ps, and
the furthest port register, ``u_request.s1_flow[210]``, stands 43.7 ps from the mean at SS. That
is inside A0's 46.3 ps but leaves B0 0.8 ps below its 44.4 ps, so the margin rests on B0 keeping
A0's tree exactly. The skew within u_result_w0 and the group region, and in u_key_w0_h1 at SS,
is still over the plan's 30 ps and stays open in signoff/pending with its cause.

The lead's move comes from the tree's estimate. From the repair stage to the final database
(own clock report, SS) the input registers came 35.5 ps earlier and the west region 35.0 ps, the
channels of way 0 33, 16 and 10 ps, those of way 1 1 to 26 ps, and the group region 9 ps later. The
tree is balanced on an estimate of every clock wire as M5, and the routed trunk towards the middle
of the die is slower than that against the short west branches, so the west registers gain on the
mean. The input branch sits in the west and the mean leans on the group region's 1,871 registers,
so the lead grew by 22 ps. A next tree would aim the branch at the routed figure with this move,
or balance against per-cluster corrections measured on a routed database.

To see that a rebuild from an empty build folder reaches the same layout, run
``recovery-groute-3`` cloned commit 474807d afresh, ran ``make ci`` and then ``make groute`` in
its own empty build folder (4 threads). Its global-route database is byte for byte that of
recovery-groute-2 and recovery-a0-1 (MD5 6989b94b...), with the same figures (2,694 hold cells,
+40.5 ps at SS). ``make droute`` in the same folder then gave recovery-a0-1's detailed-route
database byte for byte (MD5 019560a1...), clean, in 4,904 s against 4,019 s.

What was not done or not checked: recovery-a0-1's figures are from a build folder that kept
recovery-groute-2's stages. Release 1.1 (run release-1.1, runs/release.rst) rebuilt both revisions
from an empty build folder at commit 366ff40 and gave the same figures, so the tables above are
release 1.1's too.
