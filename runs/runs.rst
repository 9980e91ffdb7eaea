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
