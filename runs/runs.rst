Runs
====

One row per run that decided something. Slack is the worst at SS for setup and at FF for hold,
in ps. Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS 925.9 ps
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-a0, synth-slots4
     - 68f4b65
     - synthesis
     -
     -
     -
     -
     -
     - 37,514 and 37,523 (cells and macros)
     - synthesis.rst
   * - place-a0
     - beaa240
     - placement and stitching
     - +43.7 (B0: +6.6)
     - 0
     - +13.3
     - 0 (trial)
     -
     - core 78,544; cells 5,873.5
     - placement.rst
   * - function-ci
     - beaa240
     - RTL and bench (lock, design, bench, coverage, mutants), then the CI flow
     -
     -
     -
     -
     -
     -
     - ci.rst
   * - cts-a0-1
     - b51ffab
     - clock tree, repair, global route (hold repair at global route did not converge)
     - +40.5 after repair; -37.2 at global route
     - 0 after repair
     - +7.2 after repair; -33.6 at global route
     - 0
     -
     - cells 7,127.8 after repair
     - clock_tree_first_pass.rst
   * - route-a0-1
     - 388915c
     - detailed route, GDS, whole sign-off from the routed database (no ECO)
     - -71.3 (B0: -108.4)
     - -976.8
     - -27.8
     - 0
     - 0 router; deck 0 in the windows sampled
     - cells 7,359.9
     - route_first_pass.rst
   * - route-a0-2
     - 98a7655
     - detailed route, GDS, whole sign-off from the routed database; the ECO's reroute did not finish
     - -46.7 (B0: -83.8)
     - -189.0
     - -25.2
     - 0
     - 0 router; deck 0 in 171 of 855 windows
     - cells 7,321.2
     - route_first_pass.rst
   * - eco-a0-1
     - 98a7655
     - ECO round one on route-a0-2 with an incremental detailed route; stopped at 5,541 violations
     - +10.3 before the reroute
     - 0 before the reroute
     - +10.0 before the reroute
     -
     - 5,541 router
     -
     - eco_a0.rst
   * - eco-a0-2
     - 373c95d
     - ECO round one, every net routed afresh in detail, GDS, whole sign-off (netlist unreadable)
     - -27.0 (B0: -64.1)
     - -35.1
     - -4.8
     -
     - 0 router
     - cells 7,422.1
     - eco_a0.rst
   * - eco-a0-3
     - e37fbe5
     - ECO round one as eco-a0-2 with the split buffers renamed
     - -27.0 (B0: -64.1)
     - -35.1
     - -4.8
     -
     - 0 router
     - cells 7,422.1
     - eco_a0.rst
   * - eco2-a0-1 to eco2-a0-3
     - c36d175, with earlier versions of flow/eco2.tcl
     - ECO round two; detailed route stopped on DRT-1231 or stood at 658 violations
     - +10.3 before the reroute
     - 0 before the reroute
     - +10.0 before the reroute
     -
     - 658 router, or stopped
     -
     - eco_a0.rst
   * - eco2-a0-4
     - c36d175
     - ECO round two, incremental detailed route, GDS, whole sign-off (setup failed)
     - -5.0 (B0: -42.1)
     - -5.5
     - +6.3
     -
     - 0 router; deck 0 in 171 of 855 windows
     - cells 7,431.2
     - eco_a0.rst
   * - eco3-a0-1
     - c36d175
     - ECO round three (14 swaps to SLVT), GDS, whole sign-off: SIGNOFF PASS
     - +5.4 (B0: -31.7)
     - 0
     - +6.3
     -
     - 0 router; deck 0 in 171 of 855 windows
     - cells 7,431.2
     - eco_a0.rst
   * - route-a0-3
     - d8ebfd6
     - new outline and trunk, tree, repair, global route; detailed route stopped at iteration 8
       with 21 violations left (double-width trunk nets)
     - +40.7 at global route (B0: -21.2 at placement parasitics)
     - 0 at global route
     - -7.3 at global route (SS -42.7)
     - 0
     - 21 router, stopped
     - cells 6,496.7 at global route; die 77,638
     - closure_a0.rst
   * - route-a0-4
     - 8e3128f
     - clock gates copied per cluster, SRAMs two levels up; detailed route stopped at iteration 10
       with 57 violations left (rectangle-only and spacing on M4 and M5, double-width clock nets)
     - +41.4 at global route
     - 0 at global route
     - 0.0 at global route (SS +34.1)
     - 0
     - 57 router, stopped
     - cells 6,486.0 at global route
     - closure_a0.rst
   * - eco-b0-1, signoff-b0-2
     - e478af9, e72acc7
     - B0 rounds on eco3-a0-1's database (406 SLVT swaps), whole B0 sign-off: SIGNOFF OPEN
     - B0 at 888.8 ps: -28.5, 1 endpoint
     - -28.5
     - +6.3
     -
     - 0 router; deck 0 in the windows sampled
     - 0.76% of cells touched
     - eco_b0.rst
   * - views-a0-1
     - f45fd85
     - hand-off views of eco3-a0-1's database, load test in an empty top, flat timing from the views
     - +5.4 (flat timing from the views)
     - 0
     - +6.3
     -
     -
     -
     - views.rst
   * - route-a0-5
     - 7345967, 13b8b63
     - trunk and SRAM clock nets at double spacing only; detailed route to 0 violations (64 min);
       extracted again with clock nets named apart from their buffers
     - -3.0, 1 endpoint (B0: -40.1, 38 endpoints, TNS -579.8)
     - -3.0
     - -10.2 (12 endpoints)
     - 0
     - 0 router
     - cells 6,493.5 at global route
     - closure_a0.rst
   * - signoff-a0-1
     - 9064d67 (flow), 02451f5
     - A0 rebuilt from an empty build folder: detailed route, repair round (184 cells, incremental
       reroute), swap round (none), GDS, whole sign-off: SIGNOFF FAIL on data slew (7 pins) and
       clock slew (4 pins at TT)
     - +7.4 (B0: -29.7, 14 endpoints, TNS -192.8)
     - 0
     - +9.3
     - 0
     - 0 router; deck nothing judged in 168 of 840 windows
     - cells 6,512.0; die 77,638
     - closure_a0.rst
   * - eco-b0-2, signoff-b0-3
     - 02451f5
     - B0 rounds on signoff-a0-1's database (125 SLVT swaps), per-round checks, whole B0
       sign-off: FAIL only on A0's two slew misses and on stale pending rows
     - B0 at 888.8 ps: +5.8
     - 0
     - +9.3
     -
     - 0 router; deck nothing judged in 168 of 840 windows
     - 0.30% of cells touched
     - eco_b0.rst
   * - views-a0-2
     - 02451f5
     - hand-off views of signoff-a0-1's database, load test in an empty top, flat timing from the
       views
     - +7.4 (flat timing from the views)
     - 0
     - +9.3
     -
     -
     -
     - closure_a0.rst
   * - eco4-a0-1
     - cee378c
     - slew round on signoff-a0-1's swap-round database (10 buffers, 2 cells resized, 18 nets and
       their neighbours rerouted), GDS; whole sign-off not yet run
     - +9.1 (B0: -28.0, 15 endpoints, TNS -186.5)
     - 0
     - +9.4
     -
     - 0 router
     - cells 6,513.5
     - closure_a0.rst
   * - signoff-a0-2
     - 5d56827
     - sign-off's electrical, clocks and slack checks alone on eco4-a0-1's database: every item
       passed, the two slew rows of signoff/pending stale
     - +9.1
     - 0
     - +9.4
     -
     -
     -
     - closure_a0.rst

   * - signoff-a0-3
     - 865a5e7
     - whole ``make signoff`` on eco4-a0-1's database: SIGNOFF PASS, 28 passed; own checks pass but
       the clock plan (insertion, skew, one SRAM lead)
     - +9.1
     - 0
     - +9.4
     -
     - 0 router; deck nothing judged in 168 of 840 windows
     - die 77,638; cells 6,513.5
     - closure_a0.rst
   * - views-a0-3
     - 865a5e7
     - A0's hand-off views of signoff-a0-3's database, flat timing from the views, load test in an
       empty top at SS and FF: PASS
     - +9.1 (flat timing from the views)
     - 0
     - +9.4
     -
     -
     -
     - views.rst
   * - eco-b0-3, signoff-b0-4
     - 865a5e7
     - B0 rounds on signoff-a0-3's database (125 SLVT swaps), per-round equivalence, freeze and
       slack checks, whole B0 sign-off: SIGNOFF PASS, 29 passed
     - B0 at 888.8 ps: +5.8
     - 0
     - +9.4
     -
     - 0 router; deck nothing judged in 168 of 840 windows
     - 0.30% of cells touched
     - eco_b0.rst
   * - views-b0-1
     - 865a5e7
     - B0's hand-off views of signoff-b0-4's database, flat timing from the views, load test in an
       empty top at SS and FF: PASS; abstract equal to A0's byte for byte
     - B0 at 888.8 ps: +5.8 (flat timing from the views)
     - 0
     - +9.4
     -
     -
     -
     - views.rst
   * - release-1.0
     - 4ab5bd6
     - fresh clone: ``make signoff`` with ``--release`` for A0, ``make b0`` and ``make b0-signoff``
       with ``--release`` for B0, views and load tests of both: SIGNOFF PASS for both, figures
       equal to signoff-a0-3 and signoff-b0-4
     - +9.1 (B0 at 888.8 ps: +5.8)
     - 0
     - +9.4
     -
     - 0 router; deck nothing judged in 168 of 840 windows
     - die 77,638
     - release.rst
   * - drc-draws-a0
     - 4ab5bd6
     - sign-off's DRC deck alone on A0's release GDS, six further draws of 168 windows
       (``--seed`` 2 to 7): all passed
     -
     -
     -
     -
     - nothing judged in any draw
     -
     - release.rst
   * - drc-draws-b0
     - 4ab5bd6
     - sign-off's DRC deck alone on B0's release GDS, seven further draws of 168 windows
       (``--seed`` 2 to 8): all passed; 428 distinct windows of 840 over B0's eight draws
     -
     -
     -
     -
     - nothing judged in any draw
     -
     - release.rst
   * - release-1.0-rebuild
     - 5b8e480 (flow of 4ab5bd6)
     - clean clone, empty build folder: ``make signoff SIGNOFF_FLAGS="--release -j 8"`` for A0,
       4 h 21 min; every stage figure equal to the earlier builds; SIGNOFF PASS, record 19 of 19
     - +9.1 (B0 at 888.8 ps: -28.0 on A0's database)
     - 0
     - +9.4
     - 0
     - 0 router; deck nothing judged in 168 of 840 windows
     - die 77,638
     - release.rst
   * - release-1.0-rebuild-2
     - 4ab5bd6 (release)
     - clean clone, empty build folder, new machine: A0 to GDS in 4 h 18 min, ``make signoff``
       SIGNOFF PASS (record 19 of 19), B0 SIGNOFF PASS at 888.8 ps (record 20 of 20, touched
       0.30%), each round equivalent; views of both load; 5 h 1 min in all
     - +9.1 (B0 at 888.8 ps: +5.8)
     - 0
     - +9.4
     - 0
     - 0 router; deck nothing judged in 168 of 840 windows
     - die 77,638
     - release.rst
   * - hold-cells-trial
     - 5b8e480 and one uncommitted line
     - repair and global route from release-1.0-rebuild's tree with the kit's delay cells allowed:
       2,986 hold cells at global route against 5,210
     - +20.6 at global route
     - 0
     - -24.1 (17 endpoints) at global route
     - 0
     -
     - cells 6,400.8
     - hold_cells.rst
   * - hold-cells-trial-2
     - 8e13349 and an uncommitted change to the tree stage
     - tree, repair and global route from release-1.0-rebuild-2's stitched database, with the
       delay cells and a root of their own for the 376 input registers, 39 ps ahead: 2,634 hold
       cells at global route, 383 of them on the inputs; furthest port register 43.0 ps from the
       mean at SS
     - +40.1 at global route
     - 0
     - -28.6 (14 endpoints) at global route
     - 0
     -
     - cells 6,367.5
     - hold_cells.rst
   * - hold-cells-trial-2-route
     - 532973c with the delay cells allowed, on hold-cells-trial-2's global route
     - detailed route clean (0 violations, 977,934 um, 78 min at 8 threads); the closing ECO's
       repair round (14 resizes, 51 hold buffers) stopped twice in its incremental route on
       DRT-1231 at an untouched register pin; a third attempt with that pin's nets rerouted
       passed the point and was stopped unfinished; 2,634 hold cells routed, before the round
     - -29.1 extracted, before the repair round
     - -47.8
     - -7.6 (7 endpoints)
     - 0
     - router 0 before the round
     -
     - hold_cells.rst
   * - hold-cells-trial-2-final
     - 5759f86 with the delay cells allowed and the third attempt's reroute, on
       hold-cells-trial-2-route's detailed route
     - repair round rerouted clean (118 cells added, 14 resized), swap round 0 swaps, slew round
       clean, GDS; 2,685 hold cells, 39,708 cells; ``signoff run``: SIGNOFF FAIL on clocks
       alone, port-register skew 55.0 ps of 46.3 at SS and clock slew 68.2 ps of 60 at TT;
       -21.1 ps, TNS -155.6 ps, 24 endpoints at 888.8 ps
     - +16.0
     - 0
     - +7.1
     - 0
     - router 0, deck nothing judged in 168 of 840 windows
     - 77,638 die, 52.6%
     - hold_cells.rst
   * - recovery-groute-1
     - 3839ba2's flow before the review (one-step input delay count, BUFx4 in the global-route
       hold pass), from release-1.0-rebuild-2's stitched database
     - global route; input lead 15.5 ps at SS and 7.7 ps at FF after repair; 2,823 hold cells,
       39,840 cells
     - +38.8
     - 0
     - -21.2 (13 endpoints)
     - 0
     -
     - cells 6,408.5, 52.6%
     - hold_cells.rst
   * - recovery-groute-2
     - 3839ba2, from release-1.0-rebuild-2's stitched database
     - global route; input lead 19.5 ps at SS and 9.2 ps at FF after repair; 2,694 hold cells,
       39,706 cells
     - +40.5
     - 0
     - -20.4 (31 endpoints)
     - 0
     -
     - cells 6,395.0, 52.6%
     - hold_cells.rst
   * - recovery-a0-1
     - 3839ba2's flow (0adb3f7 keeps the access-point list), on recovery-groute-2's global route
     - signed off (SIGNOFF PASS); detailed route -18.9 extracted before the repair round, whose
       first attempt stopped on DRT-1231 and whose second routed clean; 2,752 hold cells, 39,848
       cells; -29.2 ps (TNS -210.9, 20 endpoints) at 888.8 ps
     - +7.9
     - 0
     - +8.8
     - 0
     - router 0, deck: nothing judged in 168 of 840 windows
     - cells 6,413.1, 52.7%
     - hold_cells.rst
   * - recovery-groute-3
     - 474807d, a fresh clone and an empty build folder (``make ci``, then ``make groute``)
     - detailed route, clean in 4,904 s; the global and detailed routes byte for byte those of
       recovery-groute-2 and recovery-a0-1
     - +40.5
     - 0
     - -20.4 (31 endpoints)
     - 0
     -
     - cells 6,395.0, 52.6%
     - hold_cells.rst
   * - recovery-b0-1, b0-equiv-3
     - 0adb3f7, eco/ rounds on recovery-a0-1's final database
     - B0 signed off (SIGNOFF PASS) at 888.8 ps: +5.4 ps, TNS 0, hold +8.8 ps; 162 swaps (0.41%)
     - (888.8 ps) +5.4
     - 0
     - +8.8
     - 0
     - router 0, deck: nothing judged in 168 of 840 windows
     - cells 6,413.1, 52.7%
     - eco_b0.rst
   * - release-1.1
     - 366ff40 (release)
     - clean clone, empty build folder, new machine: A0 to GDS in 5 h 21 min, every stage equal to
       recovery-a0-1 (global and detailed route byte for byte); ``make signoff`` SIGNOFF PASS (record 19 of 19); B0
       SIGNOFF PASS at 888.8 ps (record 20 of 20; 162 swaps, 0.41%); views of both load
     - +7.9 (B0 at 888.8 ps: +5.4)
     - 0
     - +8.8
     - 0
     - 0 router; deck nothing judged in 168 of 840 windows
     - cells 6,413.1, 52.7%
     - release.rst
   * - repair-readback-1, repair-readback-2
     - 7c06641, 034e41f
     - RTL in Verilator: with row read-backs of group memory 12 in the reserved slot the event is not
       done 33,014 cycles after acceptance (sweep at row 0), a miss; with status reads there, 8,182
       cycles
     -
     -
     -
     -
     -
     -
     - repair_readback.rst
   * - repair-readback-3
     - bd32d80
     - RTL in Verilator, eight events in batches of 1, 4 and 3: with read-backs of group memory 12
       in 1 of 2, 3 or 4 reserved slots the longest event takes 49,097, 36,810 and 32,729 cycles,
       so the first two miss; every slot and status-only modes as in repair-readback-2
     -
     -
     -
     -
     -
     -
     - repair_readback.rst
   * - release-1.1-rebuild
     - 80578fc (flow of 366ff40)
     - clean clone, empty build folder, ``make signoff SIGNOFF_FLAGS="-j 8"``: global and detailed
       route byte for byte the release's; detailed routing 11,259 s on this machine; stopped in the
       repair round with no final database
     - (global route) +40.5
     - 0
     - (global route) -20.4
     - 0
     - 0 router
     -
     - release.rst
   * - signoff-exit-1
     - b69edc6, 7c06641
     - ``make -o finish -o views signoff`` on an empty build folder: exit 0 with five parts failed
       before the change, exit 2 after it
     -
     -
     -
     -
     -
     -
     - signoff_exit.rst
