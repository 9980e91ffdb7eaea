Routing and the first whole sign-off
====================================

Two runs took the A0 design from an empty build folder through detailed routing, fill, GDS, the
hand-off views and a whole ``signoff run`` in both modes. Both used the RTL frozen at commit
0b34845. The SRAMs have typical-only views, so every slack here is an estimate.

- ``route-a0-1``: flow of commit 388915c, the ``droute`` stage finished as it was routed
  (``make signoff FINISH_FROM=droute``, with the views recipe as fixed in 0ef5da7).
- ``route-a0-2``: flow of commit 98a7655 (the denser M8/M9 mesh of c816f5d), routed in detail,
  then ``make signoff FINISH_FROM=droute SIGNOFF_FLAGS="--record -j 4"``. The timing ECO on
  this database ran beside it and did not finish (see below).

Stages up to global routing ran at 4 threads in ``route-a0-2`` and gave the same figures after
repair as ``route-a0-1``, which ran them at 8 (50,652 cells, +40.1 ps setup, +11.9 ps hold).
Detailed routing and the ECO run at 8 threads in both.

Global route, route-a0-1
------------------------

The global-route stage repairs timing on global-route parasitics, then puts delay buffers by hand
on the hold endpoints that ``repair_timing -hold`` leaves (three passes, 663, 63 and 15 endpoints
delayed).

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - after repair and the hold passes
   * - setup at SS, 925.9 ps
     - -81.4 ps, TNS -1,458.5 ps, 52 endpoints
     - -35.1 ps, TNS -57.3 ps, 2 endpoints
   * - hold at FF
     - -78.8 ps, TNS -14,607 ps, 729 endpoints
     - -25.6 ps, TNS -637.9 ps, 38 endpoints
   * - hold at SS
     - -59.2 ps, 105 endpoints
     - +2.7 ps
   * - cells, utilization
     - 50,652, 52.0%
     - 52,699, 52.3%

The router's final congestion report had no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1295858        369886           28.54%             0 /  0 /  0
    M3             1601627        409884           25.59%             0 /  0 /  0
    M4             1240649        395142           31.85%             0 /  0 /  0
    M5             1543419        274725           17.80%             0 /  0 /  0
    M6             1304140        259381           19.89%             0 /  0 /  0
    M7             1390699         76602            5.51%             0 /  0 /  0
    Total          8376392       1785620           21.32%             0 /  0 /  0

Detailed route, route-a0-1
--------------------------

The router met no violation after eight iterations, in 41 minutes at 8 threads and 27.8 GB at
its peak. No antenna violation was found.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 18,549
     - 9.6
   * - 1
     - 3,102
     - 14.3
   * - 2
     - 2,219
     - 8.7
   * - 3
     - 41
     - 4.0
   * - 4 to 7
     - 4, 2, 2, 0
     - 2.8

Wire length was 1,024,547 um with 591,134 vias: M2 196,202 um, M3 240,665 um, M4 239,384 um,
M5 155,115 um, M6 148,509 um, M7 44,559 um, and nothing on M8 or M9.

Routed timing, route-a0-1
-------------------------

From ``flow/route_report.tcl`` on the extracted database::

    routed, core_clk period 925.9 ps
    setup ss: worst slack -71.3 ps, wns -71.3 ps, tns -976.8 ps, 41 failing endpoints
    hold ff: worst slack -27.8 ps, wns -27.8 ps, tns -1076.1 ps, 140 failing endpoints
    setup ff: worst slack 144.8 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints
    hold ss: worst slack -3.0 ps, wns -3.0 ps, tns -3.0 ps, 1 failing endpoints

    routed, core_clk period 888.8 ps
    setup ss: worst slack -108.4 ps, wns -108.4 ps, tns -3459.9 ps, 103 failing endpoints

The worst setup path at SS runs from the east key channel's read flag through the read-back merge,
and ends in three hold buffers that the global-route stage put on the merge register's input::

    Startpoint: u_key_w1_h1.s6_read$_SDFF_PP0_
    Endpoint: u_readback.s7_data[249]$_DFF_P_
        72   59.6  137.3  101.7  931.0 ^ place19550/Y (BUFx6f_ASAP7_75t_L)
         1   18.4  157.7  202.0 1133.0 ^ _24714_/Y (OA22x2_ASAP7_75t_R)
         1    0.6   15.1   40.8 1571.5 v hold_delay_buffer_74334581/Y (BUFx4_ASAP7_75t_R)
                                 -71.3   slack (VIOLATED)

The worst hold path at FF is the same merge, fed from the near key channel::

    Startpoint: u_key_w0_h1.s6_rdata[228]$_DFF_P_
    Endpoint: u_readback.s7_data[228]$_DFF_P_
                                 -27.8   slack (VIOLATED)

Whole sign-off, route-a0-1
--------------------------

``signoff run`` took 8.5 minutes. DRC and LVS passed on the GDS, and so did the bench, gate-level
simulation, equivalence, the RTL comparison, crossings, routing, grid, macros, power (142.5 mW)
and the goals::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 74 pins over; worst place19661/A 0.4212 ns (at most 0.32)
    FAIL  slack        32 of 39 items passed
            fail setup/func/SS: -0.071326 ns (at least 0), u_key_w1_h1.s6_read$_SDFF_PP0_/QN to u_readback.s7_data[249]$_DFF_P_/D
            fail hold/func/FF: -0.027751 ns (at least 0), u_key_w0_h1.s6_rdata[228]$_DFF_P_/QN to u_readback.s7_data[228]$_DFF_P_/D
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.097528 ns (at most 0.046295), u_key_w0_h1.s4_we[0]$_SDFF_PP0_/CLK at 0.7201, mean 0.6225; 13 of 667 port registers over
            fail slew/func/TT: 180.59 ps (at most 60), u_key_w1_h1.s6_rdata[105]$_DFF_P_/CLK; 7 of 7703 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.8134 % (at most 3), 40.7 mV at clkbuf_3_0_0_core_clk_regs (97.956, 55.35)
            fail drop/VSS: 5.8434 % (at most 3), 40.9 mV at u_key_w1_h1.u_bank1.u_ram (548.215, 98.304)
    ERROR record       runs/signoff.csv has no row for cordoba_fdb
    SIGNOFF FAIL cordoba_fdb (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

The own checks: scan shift through all 9 chains and the four-state reset run passed. The design
check on the final database first failed on two faults of its own (fill cells counted into
utilization, and a wire iterator that OpenROAD's Tcl does not have) and was fixed in 0ef5da7. The
clock check failed, as expected, on insertion (about 610 to 640 ps at SS against the plan's
300) and on skew within clusters (50 to 144 ps against 30).

Diagnosis and fixes
-------------------

IR drop. The drop report showed two causes. On VSS the whole block sat 20 to 35 mV above ground,
and the current along the M9 straps added up to twice that of VDD: M8 and M9 have the same 0.4
ohm a square as M7, and 1.6 um straps fed at single points every 43.2 um could not spread
200 mA. Rerunning sign-off's own drop script with M8 and M9 at a quarter of their resistance gave
2.3% on VSS. On VDD one row stood out: the rail at y = 55.35 um, the top row under the memory row,
dropped 41 mV against 23 mV in the row below it, because the core's M5 straps stopped 0.5 um
short of it (the memory grid's halo) and fed it only from the channels. The grid now has 2.0 um
straps (the layers' widest) every 10.8 um on M9 and every 9.0 um on M8, and a halo of 0.2 um
under the memories, which brings the M5 straps over that rail (commit c816f5d).

Clock slew and port skew. The seven slow clock pins hang on leaf nets that run up to 190 um from
their buffer (``clknet_leaf_19_u_key_w1_h1.rdata_clk`` drives six registers from x = 218 to
409 um). Twelve request registers share one late leaf (+95 ps), and chain 7 ends on a key-channel
register (+98 ps), so 13 port registers lie outside 5% of the period from the mean. The ECO now
gives far loads a repeater halfway to them, and moves port registers more than 35 ps from the
mean to the nearest leaf of the same clock gate that serves port registers near the mean.

Data slew. The 74 slow data pins are on long nets as well, among them the scan-enable branch to
eleven clock gates across 200 um (409 ps at the gates' SE pins). ``repair_design`` on the
global-route estimate does not see them, so the ECO splits them the same way.

Timing. The setup miss comes from hold buffers that the global-route stage put on the merge
register's input, where the near channel's short path and the far channel's long path meet. The
ECO's ``repair_timing`` first repairs setup and then hold with a 10 ps margin on the extracted
parasitics. On ``route-a0-1``'s database it reached +10 ps on both before rerouting, with 112
cells resized and 96 hold buffers. That ECO run then stopped during its detailed routing, because
the machine ran out of memory with the sign-off run beside it, so it has no routed figures.

Run route-a0-2
--------------

Global route gave no overflow (21.33% usage) and, with the extended M5 straps, a different
route and hold repair from route-a0-1: setup +25.5 ps and hold -12.0 ps at FF on 20 endpoints
after the three hold passes (779, 54 and 32 endpoints delayed), 52,321 cells. Detailed routing
took 48 minutes at 8 threads and 29.0 GB at its peak, from 19,574 violations after iteration 0
to none after iteration 8. Wire length was 1,037,586 um with 594,581 vias.

Routed timing, from ``flow/route_report.tcl``::

    routed, core_clk period 925.9 ps
    setup ss: worst slack -46.7 ps, wns -46.7 ps, tns -189.0 ps, 17 failing endpoints
    hold ff: worst slack -25.2 ps, wns -25.2 ps, tns -1124.2 ps, 218 failing endpoints
    setup ff: worst slack 154.6 ps, wns 0.0 ps, tns 0.0 ps, 0 failing endpoints
    hold ss: worst slack -15.3 ps, wns -15.3 ps, tns -15.3 ps, 1 failing endpoints

    routed, core_clk period 888.8 ps
    setup ss: worst slack -83.8 ps, wns -83.8 ps, tns -1836.0 ps, 77 failing endpoints

The worst setup path is now the key compare of edge 6 in the east key channel, from the SRAM's
read data through the 64-bit compare::

    Startpoint: u_key_w1_h1.u_bank0.u_ram
    Endpoint: u_key_w1_h1.s6_match[1]$_SDFF_PP0_
         1    6.3    9.6  239.8  857.8 v u_key_w1_h1.u_bank0.u_ram/rd_out[115] (fakeram7_256x256)
         2   42.8   55.4   82.6 1086.7 v place14781/Y (BUFx6f_ASAP7_75t_L)
         1    1.4   29.5  170.5 1257.2 ^ _40699_/Y (XNOR2x2_ASAP7_75t_SL)
                                 -46.7   slack (VIOLATED)

The worst hold path at FF is a scan link inside the same channel
(``u_key_w1_h0.s4_addr1[0]`` to ``s4_wdata[103]/SI``, -25.2 ps).

The clock report (``scripts/clock_report.tcl`` on the extracted database) at SS::

    cluster                   sinks      min     mean      max     skew
    west region                1614    578.4    621.4    717.9    139.5
    channel u_key_w0_h0         721    556.9    606.4    693.1    136.3
    channel u_key_w0_h1        1000    552.2    609.9    697.7    145.6
    channel u_result_w0        1144    579.3    628.5    672.4     93.2
    group region               1964    590.0    618.0    671.0     81.0
    channel u_result_w1         366    578.9    612.9    661.2     82.2
    channel u_key_w1_h0         664    565.1    626.2    657.1     92.0
    channel u_key_w1_h1         146    566.3    612.7    620.9     54.5
    evt_clk                     116    306.7    315.8    319.4     12.7

The whole sign-off (``signoff run --record -j 4``), which also wrote runs/signoff.csv, the figures
that later runs are held to::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 23 s
    PASS  placement    4 of 4 items passed, 23 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  crossings    6 of 6 items passed, 127 s
    PASS  macros       11 of 11 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 193 s
    FAIL  electrical   7 of 13 items passed, 256 s
            fail slew/func/SS: 61 pins over; worst place14423/A 0.416 ns (at most 0.32), wire20436/A 0.395 ns (at most 0.32)
            fail slew/func/TT: 16 pins over; worst wire20436/A 0.3847 ns (at most 0.32), place14423/A 0.3799 ns (at most 0.32)
            fail slew/func/FF: 12 pins over; worst wire20436/A 0.3812 ns (at most 0.32), place14423/A 0.3608 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 257 s
    FAIL  slack        32 of 39 items passed, 258 s
            fail setup/func/SS: -0.046706 ns (at least 0), u_key_w1_h1.u_bank0.u_ram/rd_out[115] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D; 17 of 18671 endpoints miss, by 0.189 ns in all
            fail hold/func/SS: -0.015266 ns (at least 0), u_key_w1_h0.s4_addr1[0]$_DFFE_PP_/QN to u_key_w1_h0.s4_wdata[103]$_DFF_P_/SI; 1 of 18661 endpoints miss, by 0.01527 ns in all
            fail hold/func/TT: -0.021356 ns (at least 0), u_key_w1_h0.s4_addr1[0]$_DFFE_PP_/QN to u_key_w1_h0.s4_wdata[103]$_DFF_P_/SI; 15 of 18661 endpoints miss, by 0.05553 ns in all
            fail hold/func/FF: -0.025188 ns (at least 0), u_key_w1_h0.s4_addr1[0]$_DFFE_PP_/QN to u_key_w1_h0.s4_wdata[103]$_DFF_P_/SI; 218 of 18661 endpoints miss, by 1.124 ns in all
    PASS  corners      11 of 11 items passed, 258 s
    PASS  power        4 of 4 items passed, 382 s
    PASS  bench        12 of 12 items passed, 408 s
    PASS  exceptions   3 of 3 items passed, 519 s
    PASS  constrained  19 of 19 items passed, 519 s
    FAIL  clocks       11 of 16 items passed, 519 s
            fail port_skew/func/SS/core_clk: 0.099265 ns (at most 0.046295), u_key_w0_h1.s4_we[0]$_SDFF_PP0_/CLK at 0.7179, mean 0.6186; 13 of 667 port registers over
            fail slew/func/TT: 188.53 ps (at most 60), u_readback.s10_data[115]$_DFF_P_/CLK; 7 of 7703 pins over
            fail port_skew/func/TT/core_clk: 0.091674 ns (at most 0.046295), u_key_w0_h1.s4_we[0]$_SDFF_PP0_/CLK at 0.5506, mean 0.4589; 13 of 667 port registers over
            fail port_skew/func/FF/core_clk: 0.083664 ns (at most 0.046295), u_key_w0_h1.s4_we[0]$_SDFF_PP0_/CLK at 0.4489, mean 0.3653; 13 of 667 port registers over
    PASS  sdc          23 of 23 items passed, 520 s
    PASS  ir           2 of 2 items passed, 543 s
    PASS  rtl          7 of 7 items passed, 567 s
    PASS  routing      5 of 5 items passed, 694 s
    PASS  gatesim      16 of 16 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 1404 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cordoba_fdb (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode failed the same slack, clock and slew items with the same figures. The DRC
deck ran on 171 of the die's 855 windows, which sign-off draws at random, and found no violation;
103,552 markers in 17 rules that stock blocks break too are not judged. LVS found no open or short
in 55,086 nets. Power was 142.9 mW at TT on the workload, 126.1 mW of it in the SRAMs (from the
specification's figures plus their pins' switching). The verdict was FAIL rather than OPEN because
signoff/pending did not exist when the run began. A later run of ``--only
slack,clocks,electrical`` with the list in place marked all three OPEN (verdict PARTIAL, as for
any ``--only`` run).

The own checks of the final design: the scan shift through all 9 chains (1,207 shifts), the
four-state reset run and the design check (outline at 52.2%, routing layers M2 to M7, SLVT 6.5%,
chains) passed; the clock check failed on insertion and on skew within clusters.

Before and after the grid change, on the routed databases of the two runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-a0-1
     - route-a0-2
   * - IR drop, VDD and VSS
     - 5.81% and 5.84%
     - 1.03% and 1.15%
   * - setup at SS, 925.9 ps
     - -71.3 ps, 41 endpoints
     - -46.7 ps, 17 endpoints
   * - setup at SS, 888.8 ps
     - -108.4 ps, 103 endpoints
     - -83.8 ps, 77 endpoints
   * - hold at FF
     - -27.8 ps, 140 endpoints
     - -25.2 ps, 218 endpoints
   * - slow data pins at SS, slow clock pins at TT
     - 74 and 7
     - 61 and 7
   * - port registers off the mean
     - 13 of 667
     - 13 of 667
   * - cells, utilization, SLVT share
     - 52,699, 52.3%, 6.5%
     - 52,321, 52.2%, 6.5%

The timing difference between the runs comes from global routing and its hold passes, not from
the grid, since signals never use M8 or M9.

Timing ECO on route-a0-2
------------------------

``make eco`` ran on this database beside the sign-off run. Before its reroute, on the extracted
parasitics and global-route estimates for changed nets, it reached +10.3 ps setup at SS and
+10.0 ps hold at FF. It split 120 long nets (8 of them clock leaves), moved 13 port registers to
leaves near the mean arrival (the 12 request registers and the end of chain 7, 124 to 128 ps
late), repaired 5 slew violations, resized 145 cells (108 threshold swaps) and added 1,114 hold
buffers. Its detailed route then stopped twice with DRT-1231, a pin that the router could not
reach past the kept wires (``u_group.g10_rdata[101]/SE`` after 9 minutes, then
``u_request_pipe.status[6]/SI`` in the third iteration of the second attempt). Each time the
script removed the wires around that pin's cell and routed again. The third attempt did not converge: its router stood at 5,541
violations from the seventh to the 69th iteration, and the run was stopped after 100 minutes.
The ECO as written adds too much in one round for an incremental route (1,114 hold buffers, many
of them beside registers whose pins the router then cannot reach). The next round should repair
hold with fewer, larger delay cells at the short path's own branch, and leave room around the
registers it touches, or route the design afresh from the ECO's guides.

Not run in either run: the B0 ECO, and any check of the views against the database.
