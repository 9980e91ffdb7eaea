Hold-repair cells
=================

The final A0 database holds 5,324 hold cells against the well under 3,000 that the closure work
aimed at. We counted them by the unit whose register launches the path that each one delays and the
unit that captures it (``make hold-cells``, scripts/hold_cells.tcl, which looks through the port
buffers so that a port's chain counts once). The counts below come from run ``release-1.0-rebuild``,
the rebuild from an empty build folder, at the repair stage and at global route. Those stages gave
exactly the figures of the earlier builds (5,091 cells after repair, 5,210 at global route), so the
picture holds for the released database, which adds the closing ECO's 114.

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

Recovery A0 build, unfinished
-----------------------------

Run ``recovery-a0-1`` is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit 3839ba2 in the
build folder of recovery-groute-2, so it took that run's stages up to global route as they were.
Detailed routing at 8 threads ended clean in 67 minutes (4,019 s), from 17,544 violations in the first
iteration. Extracted, before the repair round (``eco2_before.txt``)::

    setup ss: worst slack -18.9 ps, wns -18.9 ps, tns -33.8 ps, 4 failing endpoints
    hold ff: worst slack -8.0 ps, wns -8.0 ps, tns -39.6 ps, 12 failing endpoints
    setup ff: worst slack 238.8 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints
    hold ss: worst slack 24.2 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints

Setup fell by 59 ps from global route (+40.5 ps), where release-1.0-rebuild fell by 9 and the
second trial by 69. We have not yet read the paths to find why. The repair round gave 218 loads a
slew repeater and repaired hold with 58 delay cells on 73 endpoints. Its incremental route then
stopped after 51 minutes, again on an untouched register pin::

    [ERROR DRT-1231] Pin u_result_w1.s6_rdata\[0\]$_DFF_P_/SI does not have access point
    eco2: lost access points: u_result_w1.s6_rdata\[0\]$_DFF_P_/SI
    eco2: running flow/eco2.tcl, attempt 2

The stage took the pin from the router's message and started the round again in a new session,
with that register's nets rerouted, as flow/backend.mk now does. That second attempt was in its
incremental route (1,482 violations at 30% of the second iteration) when work stopped. The swap
round, the slew round, the finish stage and sign-off have not run, so there is no final figure of
the recovery flow yet.

The own clock report on the detailed route with its extracted parasitics (``clock_droute_ss.txt``)
gave a mean arrival of 300.7 ps at SS, against 506.6 ps after repair. The trial's report at the
same point gave 288.1 ps against 490.2 ps on its final database, so this report does not time the
routed clock as the final one does, and we have not used it. The routed input lead and port-register
skew are therefore still unknown.
