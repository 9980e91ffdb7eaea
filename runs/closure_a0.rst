A0 closure: outline, clock tree and route
=========================================

These runs rebuild A0 from the floorplan on, to the outline of the locked die area and with a
clock tree of our own. The SRAMs have typical-only views, so every slack here is an estimate.
All runs used 8 threads for routing and 4 or 8 elsewhere.

Outline and channels
--------------------

The first floorplan's row of 30 um west region, eight 15 um channels and seven 2 um gaps was
563.76 um wide, about 12 um over the 551.9 um core that 50% and 4:1 give. The channels hold no
rows, so their width is a routing question. ``make channel-usage`` counted the routed signal
wires that cross each channel 2 um inside its mouth in the final database of run ``eco3-a0-1``::

    channel            width            M1            M3            M5            M7           all
    0:u_key_w0_h0      15.00    0/416    0%  248/416   60%  123/312   39%   30/234   13%  401/1378  29%
    1:u_key_w0_h1      15.00    0/416    0%  282/416   68%  184/312   59%   63/234   27%  529/1378  38%
    2:u_result_w0      15.00    0/416    0%  178/416   43%  121/312   39%   28/234   12%  327/1378  24%
    3:u_group          15.00    0/416    0%  238/416   57%  173/312   55%   40/234   17%  451/1378  33%
    4:u_group          15.00    0/416    0%  225/416   54%  138/312   44%   15/234    6%  378/1378  27%
    5:u_result_w1      15.00    0/416    0%  232/416   56%  102/312   33%   14/234    6%  348/1378  25%
    6:u_key_w1_h0      15.00    0/416    0%  287/416   69%  208/312   67%   68/234   29%  563/1378  41%
    7:u_key_w1_h1      15.00    0/416    0%  271/416   65%  198/312   63%   44/234   19%  513/1378  37%

The key channels carry up to 563 wires and the others up to 451. Key channels stay at 15 um and
the result and group channels go to 12 um, which puts the busiest of each kind at the same 59%
of its M3, M5 and M7 tracks (the specification, Floorplan, gives the arithmetic). The west region
was 35% full of cells and stays at 30 um. The core is now 551.880 x 137.970 um and the die
554.040 x 140.130 um, 77,638 um2 against the locked 77,700 um2. Global route on the new outline
had no overflow on any layer (run ``route-a0-3``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1222681        347392           28.41%             0 /  0 /  0
    M3             1516729        376554           24.83%             0 /  0 /  0
    M4             1177072        380521           32.33%             0 /  0 /  0
    M5             1474504        269364           18.27%             0 /  0 /  0
    M6             1264612        260199           20.58%             0 /  0 /  0
    M7             1344211         85275            6.34%             0 /  0 /  0
    Total          7999809       1719305           21.49%             0 /  0 /  0

Note that the count at the mouth is not the count of nets on the SRAM pins (790 to 838 for a key
pair, 534 for a group pair), since some of those wires leave the channel over the macros on M5
and M7. The detailed route of the 12 um channels is the check that counts.

Clock tree
----------

The earlier tree was the builder's own from the west pin, with the SRAMs behind buffers and delay
buffers at the leaves. It gave a mean insertion of 609 to 630 ps at SS and 53 to 143 ps of skew
within a cluster (run ``eco3-a0-1``). The new tree (flow/cts.tcl, the specification, Clocking) is a
trunk of our own: a feed from the pin to the middle of the strip, then a binary tree to one leaf
per cluster, with clock gates and a cluster root on each leaf, the builder's trees below them, and
balancing by delay buffers in front of the branch roots. The attempts, each judged after the tree
and repair with placement parasitics (insertion is the cluster mean at SS):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion at SS (ps)
     - Skew within a cluster at SS (ps)
     - What it showed
   * - builder's tree from the west pin (``cts-a0-1``, ``eco3-a0-1``)
     - 609 to 630
     - 53 to 143
     - leaf delay chains, one tree for every cluster
   * - trunk with repeaters every 60 um, no balancing
     - 390 to 479 (both corners loaded, not comparable)
     - about 80 to 130
     - each 60 um stage costs 25 to 28 ps at SS, 13 stages to a leaf; the feed had a 260 um
       wire without repeaters (a script fault, fixed)
   * - repeaters every 120 um, balancing at branch roots (``route-a0-3``, commit d8ebfd6)
     - 485 to 499
     - 10 to 54
     - clock gates whose registers spread along the row (read-back stages 7 to 10, the key
       channels' read data) gave leaves up to 200 um wide
   * - smaller leaf clusters (16 sinks, 40 um to 30 um)
     - 489 to 499
     - 7 to 77
     - worse: the wide gated branches stay, and more leaves sit alone
   * - clock gates copied per cluster (26 copies), SRAMs one level up
     - 452 to 463
     - 13 to 26
     - every cluster within 30 ps, but SRAMs lead their pin registers by only 15 to 30 ps at FF
   * - as above, SRAMs two levels up at double width (``route-a0-4``, commit f643f2d)
     - 499 to 513
     - 13 to 28
     - SRAM lead 93 to 145 ps at SS and 35 to 77 ps at FF; no hold buffer on any SRAM input

Insertion misses the plan's 300 ps in every attempt. At SS a 120 um trunk stage costs about
40 ps, the leaves are reached about 315 ps after the pin, and a branch root with the builder's
three levels adds about 120 ps. The skew within every cluster now meets 30 ps at placement.

Stage 3 in the middle
---------------------

A review of the new floorplan found the stage-3 registers of the request path in the west region,
490 um from the east key channels, while the specification puts them in the middle of the strip.
A placement region for them made global placement diverge (GPL-0305). Placing them on a grid in
the middle and placing the rest again around them ran, but after repair the worst setup at
888.8 ps was +1.6 ps against +3.7 ps without the move (placement parasitics, the same tree), at
the cost of 3,627 more cells (45,555) and an SLVT share of 14.0% (10.0% without). The 256-bit row
data and the addresses fan out from stage 3 to every channel, so the middle only halves the far
side's wire and lengthens the near side's. The move was dropped, and the stage-3 registers stay
where the placer puts them.

Route runs
----------

``route-a0-3`` (commit d8ebfd6) and ``route-a0-4`` were stopped in detailed routing, at 21 and
57 violations that no iteration cleared. The router's table of the last one showed only M4 and
M5::

    Viol/Layer          M4     M5
    Metal Spacing        9      0
    Rect Only           27     21

The trunk and SRAM clock nets had a non-default rule of double width and spacing. The kit's
technology allows only the widths of each layer's width table (0.024 um, then 0.12 um on M4 and
M5) and rectangles only, so a double-width wire can never be legal there. The rule is now double
spacing only (commit 7345967).

``route-a0-5`` (the tree of ``route-a0-4`` with that rule) routed to 0 violations in seven
iterations, 64 minutes at 8 threads and 28.4 GB at its peak (18,624, 3,126, 2,013, 48, 5, 5, 0).
Global route after repair had no overflow and showed setup +6.1 ps at SS and hold -19.4 ps at FF
(9 endpoints).

The first extraction of that route read the trunk about 200 ps fast at SS. The tree's stage had
named the trunk, local-root and delay-buffer nets after the buffers that drive them, and with a
net and an instance of one name the SPEF name map annotated those nets wrongly (a 120 um trunk
net read 2.3 fF). The first closing ECO of this run repaired against those figures and was thrown
away. The same names made the final netlist unreadable to the scan shift simulation
(``'clock_delay_0' has already been declared in this scope``). Every stage that extracts or reads
routed parasitics now renames such nets first (flow/names.tcl, 184 nets). Extracted that way, the
detailed route gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, after repair
     - Detailed route, extracted
   * - setup at SS, 925.9 ps
     - +6.1 ps
     - -3.0 ps, 1 endpoint
   * - setup at SS, 888.8 ps
     -
     - -40.1 ps, TNS -579.8 ps, 38 endpoints
   * - hold at FF
     - -19.4 ps, 9 endpoints
     - -10.2 ps, TNS -51.4 ps, 12 endpoints
   * - hold at SS
     - +5.8 ps
     - +18.4 ps
   * - cells, hold cells, SLVT share
     - 42,159, 5,210, 10.0%
     -

The move from global route to the extracted route was 9 ps on setup, against 37 to 72 ps on the
first layout, so the pre-route margins stay at 40 ps for setup and 15 ps for hold and the closing
ECO is a small incremental one. Setup at SS on the extracted route, by start and end register
banks (worst slack, endpoints within 20 ps)::

    925.9 ps                                                               888.8 ps
      -3.0   1  u_key_w1_h1.s5_bank -> u_key_w1_h1.s6_match[*]                -40.1   2
       2.6   1  u_key_w1_h0.s6_read -> u_readback.s7_data[*]                  -34.5  18
       5.9   9  u_group.select_q8[*] -> u_group.row_q9[*]                     -31.2  30
      10.8   2  u_key_w1_h1.s5_key[*] -> u_key_w1_h0.s6_match[*]              -26.3   3
      17.5   1  u_core_reset.align_q[*] -> u_output.res_data[*]               -19.6   2
                u_key_w0_h1.s6_half_parity[*] -> u_group.error_q7             -17.0   1
                u_key_w0_h0.s6_match[*] -> u_group.g_pins[*].u_pins.addr      -10.9  17

The worst path is the bank select of the east key channel (``s5_bank``), which fans out through
three buffers to 64 compare bits and then crosses to the compare logic over two long buffered
wires. The hold misses at FF run from the result and key channels' read registers into the group
memories' address registers, whose branch is clocked up to 100 ps later at FF than the launching
branch: the balancing evened the branches at SS on the wire estimate, not on the routed trunk.

A reset path is fifth at 888.8 ps: the core reset's second synchronizer flop to two res_data
output registers, -19.6 ps with 17.5 ps at 925.9 ps. It is left to B0's rounds. The RTL's reset
distribution is unchanged (finding C5).

Closing ECO and final database
------------------------------

Run ``signoff-a0-1`` rebuilt A0 from an empty build folder at commit 9064d67 (the flow of
route-a0-5 with the net naming of 13b8b63), 8 threads for routing and 4 elsewhere. Every stage
through the detailed route gave exactly the figures of route-a0-5. This machine was slower: the
detailed route took 91 minutes and the repair round 81.

The repair round (``make eco2``) started from the extracted detailed route. It put 70 repeaters
on the 156 loads whose extracted slew at SS was over 300 ps (the clock gates' test enables of the
key and result channels' read-data gates were the slowest, at up to 797 ps), swapped 6 gates to a
faster threshold for setup, and added 114 hold buffers::

    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 114 hold buffers.
    repair round: 184 cells added, 6 resized or moved, 70 slew repeaters
    nets rerouted: 387 (0 of them from the route's violations), and those of 4086 cells beside them
    detailed route: 0 violations after the last iteration

The incremental route started from 20,502 violations and reached 0 in seven iterations. The swap
round (``make eco3``) found no path under its 5 ps margin and changed nothing.

.. list-table::
   :header-rows: 1

   * - Figure (own routed reports, extracted)
     - Detailed route
     - After the repair round (final)
   * - setup at SS, 925.9 ps
     - -3.0 ps, 1 endpoint
     - +7.4 ps
   * - setup at SS, 888.8 ps
     - -40.1 ps, TNS -579.8 ps, 38 endpoints
     - -29.7 ps, TNS -192.8 ps, 14 endpoints
   * - hold at FF
     - -10.2 ps, TNS -51.4 ps, 12 endpoints
     - +9.3 ps
   * - hold at SS
     - +18.4 ps
     - +18.2 ps
   * - cells, hold cells, SLVT share
     - 42,159, 5,210, 10.0%
     - 42,343, 5,324, 9.9%

The worst setup path at SS is the group row select into stage 9, whose select register drives 47
loads through three placement buffers::

    Startpoint: u_group.select_q8[0]$_DFF_P_
    Endpoint: u_group.row_q9[93]$_DFF_P_
        47   31.7  142.9  102.6  935.8 ^ place19382/Y (BUFx3_ASAP7_75t_L)
         1   16.2  258.9  119.1 1138.0 ^ _26467_/Y (AO21x1_ASAP7_75t_R)
                                  7.4   slack (MET)

The worst hold path at FF is a scan link, ``u_readback.s10_data[243]`` to
``u_readback.s9_data[229]``, at +9.3 ps. Setup at SS at 888.8 ps, by start and end register
banks (own routed report)::

    -29.7 ps    22  u_group.select_q8[*] -> u_group.row_q9[*]
    -26.8 ps     3  u_key_w1_h1.s5_key[*] -> u_key_w1_h0.s6_match[*]
    -20.3 ps     2  u_key_w1_h1.s5_key[*] -> u_key_w1_h1.s6_match[*]
    -15.5 ps     1  u_key_w0_h1.s6_half_parity[*] -> u_group.error_q7
     -4.2 ps    14  u_key_w1_h0.s6_read -> u_readback.s7_data[*]
     -0.8 ps    10  u_key_w1_h0.s6_match[*] -> u_group.g_pins[*].u_pins.addr[*]
     11.1 ps     2  u_core_reset.align_q[*] -> u_output.res_data[*]

The reset path that the detailed route showed fifth at 888.8 ps (-19.6 ps) now has +11.1 ps, so
the reset distribution stays as it is (finding C5).

Routed clock tree
-----------------

Own clock report of the final database (``reports/clock_6_final_ss.txt`` and ``_ff.txt``), mean
insertion and skew within each cluster, in ps:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Sinks
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
   * - west region
     - 1,659
     - 486.3
     - 32.7
     - 351.1
     - 30.6
   * - channel u_key_w0_h0
     - 639
     - 479.0
     - 17.5
     - 343.5
     - 19.7
   * - channel u_key_w0_h1
     - 1,092
     - 499.1
     - 22.8
     - 361.7
     - 18.4
   * - channel u_result_w0
     - 1,165
     - 495.4
     - 28.3
     - 359.0
     - 31.1
   * - group region
     - 1,871
     - 509.6
     - 46.3
     - 374.8
     - 53.6
   * - channel u_result_w1
     - 350
     - 495.8
     - 18.7
     - 361.4
     - 16.0
   * - channel u_key_w1_h0
     - 666
     - 481.2
     - 23.1
     - 340.7
     - 18.4
   * - channel u_key_w1_h1
     - 145
     - 471.0
     - 20.2
     - 334.9
     - 18.7
   * - evt_clk
     - 116
     - 229.1
     - 13.9
     - 153.1
     - 3.9

The SRAMs lead their pin registers by 88.4 to 136.1 ps at SS and 30.8 to 75.6 ps at FF. One SRAM,
``u_group.u_group_mem1``, leads by 30.8 ps at FF against the derived 32 ps. Hold is still met at every
endpoint, +9.3 ps at worst at FF. No hold buffer drives any SRAM input in the final database (a query of each input's driver). Insertion misses
the plan's 300 ps in every cluster, for the reasons given above. Skew within a cluster misses
30 ps in the west region and the group region at both corners, and in u_result_w0 at FF by
1.1 ps. Those are the clusters where the registers of many clock gates meet, and the branch
balancing evens the branch roots, not the builder's trees below them. The cause was not traced
further in this run.


Sign-off of the rebuilt A0
--------------------------

``make signoff-run SIGNOFF_FLAGS=--record`` on that final database (run ``signoff-a0-1``), with
the own parts of ``make signoff`` beside it, failed two checks and passed every other::

    FAIL  electrical   7 of 13 items passed, 130 s
            fail slew/func/SS: 7 pins over; worst u_key_w1_h1.u_rdata_gate.u_icg/SE 0.5359 ns (at most 0.32), u_key_w1_h1.u_rdata_gate.u_icg_u_result_w1/SE 0.5273 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 357 s
            fail slew/func/TT: 61.177 ps (at most 60), u_group.u_repair.g_sweep[2].u_sweep.clear_q[3]$_DFF_P_/CLK; 4 of 7703 pins over
    PASS  slack        39 of 39 items passed, 135 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1022 s
    SIGNOFF FAIL cordoba_fdb (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Five of the seven slow data pins are the test enables of the east read-data clock gates and
their copies. The repair round had given them one repeater, placed halfway to the centre of its
loads, and that repeater now drives 17 test enables spread over 150 um, which the routed wire
makes slow at every corner (536 ps at SS, 496 ps at FF). The other two are an INVx1 into an SRAM
data pin (334 ps) and a repeater input 180 um from its driver (324 ps). The clock pins over 60 ps
at TT are four registers of one leaf of the group region, a BUFx12f driving 19 registers.

The scan shift through all 9 chains of the final netlist passed (``scan_shift: PASS, 9 chains,
1207 shifts``), as did the four-state reset run, the project's design check (``check design: all
passed``, SLVT 9.9%) and the load of the views in an empty top at SS and FF. The project's clock
check failed on insertion, skew and SRAM lead as the table above shows.

Slew round
----------

The slew round (``make eco4``, flow/eco4.tcl) follows the swap round on the same extracted
parasitics and reads the TT corner as well as SS and FF. It takes every data pin over 305 ps at
SS, gives a slow gate a larger size (the INVx1 into the SRAM became an INVx2), and splits the far
loads of each such net: loads more than 40 um from the driver are grouped at most 40 um wide, a
group of several gets a buffer at its centre with a repeater halfway when it is more than 80 um
away, and a single far load gets the repeater alone. The driver of a clock pin over 63 ps at SS
takes the next buffer size, since on the failing leaf SS read 65.6 ps where TT read 61.2 ps.
Setup and hold repair then found nothing under 5 ps, and the round reroutes like the repair
round::

    slew: u_key_w1_h1.u_rdata_gate.u_icg/SE at 535.9 ps
    slew: 3 loads of eco2_repeater_2625599 behind eco4_slew_buffer_425761
    slew: eco4_slew_buffer_425761 behind a repeater halfway
    clock slew: clkbuf_leaf_6_clock_local_u_group from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL

It added 10 buffers and resized 2 cells. Run ``eco4-a0-1`` (commit cee378c) rerouted their 18
nets and the nets of 335 cells beside them in 80 minutes on this machine, from 5,029 violations
after the first iteration to 0 after the seventh (5,029, 499, 395, 12, 1, 1, 0)::

    slew round: 10 cells added, 2 resized or moved (2 resized for slew, 10 slew buffers)
    nets rerouted: 18, and those of 335 cells beside them
    detailed route: 0 violations after the last iteration

The finish stage's routed reports on the new final database gave setup +9.1 ps at SS and hold
+9.4 ps at FF at 925.9 ps, and at 888.8 ps setup -28.0 ps at SS (TNS -186.5 ps, 15 endpoints).
The same STA session that reproduced sign-off's seven slow pins on the earlier database found no
data pin over its limit at SS or TT, and the clock pins of the mended leaf at 59.3 ps at TT
(61.2 ps before). Sign-off's own electrical, clocks and slack checks on it (run
``signoff-a0-2``, ``signoff run --only electrical,clocks,slack``) passed every item and failed only
the pending rows of the two misses, since nothing failed under them any more::

    FAIL  electrical   13 of 19 items passed, 117 s
            fail pending/slew/func/SS: nothing fails under the pending row cordoba_fdb:electrical:slew/func/SS: remove the row
    PASS  slack        39 of 39 items passed, 118 s
    FAIL  clocks       16 of 18 items passed, 382 s
            fail pending/slew/func/TT: nothing fails under the pending row cordoba_fdb:clocks:slew/func/TT: remove the row
    figures: period_ns=0.9259 setup_slack_ns=0.009109 hold_slack_ns=0.009364

Those rows were removed.

Sign-off of the final A0
------------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` on the slew round's database (run ``signoff-a0-3``,
commit 865a5e7, every flow stage "up to date") wrote the views and ran the command and the own
checks. The command passed every check::

    PASS  electrical   13 of 13 items passed, 136 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 431 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  drc          3 of 3 items passed, 1315 s
    SIGNOFF PASS cordoba_fdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, signoff-a0-3, 925.9 ps)
     - SS
     - TT
     - FF
   * - setup slack, func (shift)
     - +9.1 ps (+481.6 ps)
     - +180.1 ps (+605.5 ps)
     - +260.3 ps (+675.7 ps)
   * - hold slack, both modes
     - +18.3 ps
     - +20.8 ps
     - +9.4 ps
   * - port-register skew, core_clk (limit 46.3 ps)
     - 18.4 ps
     - 14.9 ps
     - 13.8 ps
   * - worst data slew (limit 320 ps)
     - 302.8 ps
     - 284.0 ps
     - 275.6 ps

The clock slew is 59.3 ps at TT, static IR drop 1.01% on VDD and 1.25% on VSS, and power
142.2 mW at TT on the workload (126.1 mW in the SRAMs). The router's checker and the deck found
nothing judged in the 168 of 840 windows that sign-off ran (96,881 markers in the 16 rules that
stock blocks break, not judged). LVS found no short and no open in 45,352 nets. The die is
554.04 x 140.13 um (77,638 um2), utilization 52.8%, with 42,353 cells, 5,324 of them hold cells.

The own parts passed except the clock check. The scan shift went through all 9 chains
(``scan_shift: PASS, 9 chains, 1207 shifts``), the four-state reset run passed (``xcheck:
PASS``), and the design check passed (``check slvt: ok (9.9% of 42353 cells)``, outline, channels,
keep-outs, pins, layers and chains). The clock check gave the same picture as on the database
before the slew round, within 0.5 ps::

    ss: check clock_insertion: FAIL, 8 of 9 clusters over 300.0 ps: west region 486.0 ps, ... group region 509.3 ps, ...
    ss: check clock_skew: FAIL, 2 of 9 clusters over 30.0 ps: west region 33.0 ps, group region 46.6 ps
    ff: check clock_sram_lead: FAIL, 1 of 16 SRAMs lead their pin registers by under 32.0 ps: u_group.u_group_mem1.u_ram/clk 30.9 ps
    ff: check clock_skew: FAIL, 3 of 9 clusters over 30.0 ps: west region 30.9 ps, channel u_result_w0 31.0 ps, group region 53.9 ps

Those three stay in signoff/pending with these figures. A0 passes the command, and its own
clock plan checks are the open items.
