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
