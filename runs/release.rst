Releases
========

Release 1.1
-----------

Release 1.1 is commit 366ff40, a layout-only release of both revisions with release 1.0's RTL
(frozen at 0b34845), pins, outline and grid. Hold repair may use the kit's delay cells, the
request input registers hang on an early branch of the clock tree, wide clock leaves are split,
and the closing ECO's repair round reroutes the nets of a register whose pin lost its access point
(runs/hold_cells.rst). Run ``release-1.1`` cloned the release commit afresh on a new machine
(Debian 13, OpenROAD 26Q2, Yosys 0.69, signoff 1.6d), linked its build folder to an empty folder,
and ran ``make signoff SIGNOFF_FLAGS="--release -j 8"`` for A0. Once A0's finish stage had written
the final database, ``make b0-rounds`` (the rounds of ``make b0``, whose finish prerequisite was
then being built by the same checkout) and ``make b0-signoff SIGNOFF_FLAGS=--release`` ran beside
A0's views and sign-off, followed by ``make views-b0``, ``make integration-load-b0``,
``make integration-load`` and ``make b0-equiv``. Detailed routing and the two rerouting ECO rounds
ran at their fixed 8 threads, the other stages at 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - synthesis to global route
     - global route +40.5 ps setup at SS, -20.4 ps hold at FF (31 endpoints), 2,694 hold cells,
       overflow 0; database byte for byte that of recovery-groute-2 (MD5 6989b94b...)
     - 32 min (synthesis 94 s, placement 133 s, global route 434 s)
   * - detailed route
     - 0 violations; database byte for byte that of recovery-a0-1 (MD5 019560a1...)
     - 5,028 s
   * - repair round
     - first attempt stopped on DRT-1231 at ``u_result_w1.s6_rdata[0]/SI``, as in recovery-a0-1;
       the second, with that register's nets rerouted, added 130 cells and 72 slew repeaters and
       routed clean
     - about 57 min and 4,997 s
   * - swap and slew rounds, finish
     - no swap; 12 slew buffers and one resize, routed clean; final +7.9 ps setup at SS, +8.8 ps
       hold at FF, 39,848 cells, 2,752 hold cells; the routed picture equals runs/route.png byte
       for byte
     - 68 s, 3,683 s and 50 s
   * - ``make signoff`` for A0, with the views
     - ``SIGNOFF PASS cordoba_fdb: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
       levels, faults``, record 19 of 19; own parts: scan shift, four-state reset and design
       check pass, clock check fails on the two open rows of signoff/pending
     - 38 min (02:28 to 03:05)
   * - ``make b0-rounds``
     - 162 threshold swaps (0.41%) in round one, none in round two; +5.4 ps setup at SS at
       888.8 ps, +8.8 ps hold at FF, SLVT 11.2% (4,452 of 39,848)
     - 5 min
   * - ``make b0-signoff``, ``make b0-equiv``
     - ``SIGNOFF PASS cordoba_fdb_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels,
       faults``, frozen and equivalence pass, record 20 of 20, touched 0.41%;
       ``check slvt: ok (11.2% of 39848 cells)``; ``make b0-equiv`` exit 0, each round passing
       equivalence, freeze, placement, slack and eco_touched_pct
     - 42 min and 11 min
   * - ``make views-b0``, load tests of A0 and B0
     - views of both written; load test PASS at SS and FF for both revisions; B0's abstract
       equals A0's byte for byte; flat timing from A0's views equals sign-off (+7.9 and +254.0 ps
       setup, +23.8 and +8.8 ps hold at SS and FF)
     - 5 min for B0's views and load test

From an empty folder to A0's final database took 5 h 21 min, and to both verdicts 6 h 9 min. Every
stage summary and figure equalled those of recovery-a0-1 and recovery-b0-1, so the figures and
tables of runs/hold_cells.rst (Recovery A0 and B0 builds, Before and after) are release 1.1's.
Sign-off's own lines::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cordoba_fdb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: own checks open: clock_insertion clock_skew clock_insertion clock_skew
    signoff: parts that failed: signoff-clock

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cordoba_fdb_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The worst paths that sign-off reports, func mode::

    A0 setup/func/SS +7.9 ps   u_key_w1_h1.s5_key[15]$_DFF_P_/QN to u_key_w1_h0.s6_match[3]$_SDFF_PP0_/D
    A0 setup/func/TT +191.7 ps u_key_w1_h1.u_bank0.u_ram/rd_out[118] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D
    A0 setup/func/FF +254.0 ps u_key_w1_h1.u_bank0.u_ram/rd_out[99] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D
    B0 setup/func/SS +5.4 ps   u_key_w1_h1.s6_read$_SDFF_PP0_/QN to u_readback.s7_data[203]$_DFF_P_/D
    B0 setup/func/TT +172.3 ps u_key_w1_h1.u_bank0.u_ram/rd_out[102] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D
    B0 setup/func/FF +229.2 ps u_key_w1_h1.u_bank0.u_ram/rd_out[118] to u_key_w1_h1.s6_match[1]$_SDFF_PP0_/D
    hold/func/SS +23.8 ps      u_group.u_group_mem3.u_ram/rd_out[27] to u_group.u_repair.g_sweep[3].u_sweep.held_q[27]$_DFF_P_/D
    hold/func/TT +19.1 ps      u_request_pipe.s6_member_index[14]$_DFF_P_/QN to u_key_w0_h1.s4_wdata[82]$_DFF_P_/SI
    hold/func/FF +8.8 ps       u_result_w0.s6_rdata[19]$_DFF_P_/QN to u_group.g_pins[0].u_pins.addr[3]$_DFF_P_/D

The hold paths are the same in both revisions.

Figures
~~~~~~~

Sign-off's figures of run release-1.1. The SRAMs have typical-only views, so slack, power and IR
drop are estimates. Release 1.0's figures are in its section below, and both side by side, with
hold cells by unit and the clock per cluster, in runs/hold_cells.rst (Before and after).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, 925.9 ps
     - B0, 888.8 ps
   * - setup slack at SS, TT, FF (func)
     - +7.9, +191.7, +254.0 ps
     - +5.4, +172.3, +229.2 ps
   * - setup slack at SS, TT, FF (shift)
     - +483.9, +607.1, +676.9 ps
     - the same
   * - hold slack at SS, TT, FF (both modes)
     - +23.8, +19.1, +8.8 ps
     - the same
   * - TNS, every mode and corner
     - 0
     - 0
   * - clock slew at TT, port-register skew at SS (limit)
     - 46.5 ps, 43.7 ps (46.3 ps)
     - 46.5 ps, 43.7 ps (44.4 ps)
   * - static IR drop, VDD and VSS
     - 1.01%, 1.25%
     - 1.03%, 1.27%
   * - power at TT on the workload
     - 142.4 mW
     - 145.1 mW
   * - cells (taps and fill apart), hold-repair cells, SLVT share
     - 39,848, 2,752 (all HB4xp67), 10.8%
     - the same cells, 11.2%
   * - instances touched by the ECO
     -
     - 162 threshold swaps, 0 added, 0.41%
   * - die, routed utilization
     - 554.04 x 140.13 um (77,638 um2), 52.7%
     - A0's
   * - router violations, DRC deck, LVS
     - 0; nothing judged in 168 of 840 windows; no open or short in 42,848 nets
     - the same

The own clock check gave the figures of signoff/pending: mean insertion 452.5 to 515.5 ps at SS,
skew over 30 ps in u_key_w0_h1 (31.8 ps), u_result_w0 (35.2 ps) and the group region (30.4 ps) at
SS, every SRAM lead at 32 ps or more at FF, the input registers 41.7 ps ahead at SS (furthest
45.8 ps). ``make hold-cells`` on the final database gave 2,752 HB4xp67, 434 of them on the request
ports.

B0's setup at TT is +172.3 ps here, while the records of recovery-b0-1 gave +155.6 ps. Every other
figure of both runs is equal, and that run's report was no longer on the machine to compare, so we
take +172.3 ps, the release's, and the earlier figure as a transcription slip that we could not
confirm.

Not covered
~~~~~~~~~~~

* The lock comparison was not applicable in the release clone, because the clone did not sit
  beside the locked copy of the limits. ``signoff run --only lock`` passed in the working
  checkout on the same day, and the locked files are the same at the release commit.
* The DRC deck ran on its default sample of 168 of the 840 windows for each revision. No further
  draws were made on release 1.1's GDS.
* The shift-mode setup figures at TT and FF are sign-off's; B0's equal A0's, since shift runs at
  10 ns.

Rebuild after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-1.1-rebuild cloned commit 80578fc afresh, with an empty build folder, and ran
``make signoff SIGNOFF_FLAGS="-j 8"``. Its flow inputs are those of the release commit, and the
clone took the later commits, which change only documents, records and the repair bench, before
any part of sign-off ran. The aim was to see ``make signoff`` exit on a real final database with
only pending own checks failing. It did not get there: the machine ran detailed routing in
11,259 s against the release's 5,028 s, so the run was stopped in the repair round's first
attempt, before it wrote a final database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis to global route
     - +40.5 ps setup at SS, -20.4 ps hold at FF (31 endpoints), 2,694 hold cells; database MD5
       6989b94b..., the release's
     - about 30 min (global route 802 s)
   * - detailed route
     - 0 violations; database MD5 019560a1..., the release's
     - 11,259 s

The exit status of ``make signoff`` on a final database therefore stays unseen.

Release 1.0
-----------


Release 1.0 is commit 4ab5bd6. Both revisions gave SIGNOFF PASS under the release bars from a
fresh clone of that commit on 22 December (run ``release-1.0``), and the views of both built and
loaded in an empty top. The project's own clock plan checks failed as signoff/pending lists, so
A0 and B0 are delivered with those three items open.

How it ran
~~~~~~~~~~

The clone had no local change (``git status`` empty). Its build folder was a link to the build
cache of the earlier runs, and every stage's stamp matched the content of its inputs at
4ab5bd6, so make reported synthesis through the slew round and the finish stage "up to date" and
started at the views. The final database is therefore the one that make built from an empty
folder at the flow of commit 9064d67, with the slew round added at commit cee378c (run
eco4-a0-1). No stage was rebuilt from an empty folder at the release commit itself. B0 was made
again from it by ``make b0``. A0 ran with 8 cores and B0 with 4, side by side.

.. list-table::
   :header-rows: 1

   * - Command (release clone)
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_FLAGS="--release -j 8"``
     - ``SIGNOFF PASS cordoba_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults``; own parts: scan shift, four-state reset and design check pass, clock check
       fails (open)
     - 2,094 s
   * - ``make b0`` then ``make b0-signoff SIGNOFF_FLAGS=--release``
     - ``SIGNOFF PASS cordoba_fdb_b0: 30 passed; not applicable: antenna, rebuilt, levels,
       faults``; ``check slvt: ok (10.2% of 42353 cells)``
     - 3,084 s
   * - ``make -o b0 views-b0``, ``make integration-load-b0``, ``make integration-load``
     - views written; load test PASS at SS and FF for both revisions; B0's abstract equals A0's
       byte for byte
     - 315 s for B0's views and load test

The release bars added the record check, which compares each figure of runs/signoff.csv with the
run: 19 of 19 passed for A0 and 20 of 20 for B0, so the committed figures are the release's.
Every figure of the README's table was compared with the release run's report and is equal at
the shown precision. Sign-off's own lines::

    own check, make signoff:
    signoff: own checks open: clock_insertion clock_skew clock_sram_lead clock_insertion clock_skew
    signoff: parts that failed: signoff-clock
    SIGNOFF PASS cordoba_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    B0:
    PASS  frozen       10 of 10 items passed, 254 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cordoba_fdb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
~~~~~~~

Sign-off's figures of the release run. The SRAMs have typical-only views, so slack, power and IR
drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, 925.9 ps
     - B0, 888.8 ps
   * - setup slack at SS, TT, FF (func)
     - +9.1, +180.1, +260.3 ps
     - +5.8, +143.0, +223.2 ps
   * - setup slack at SS, TT, FF (shift)
     - +481.6, +605.5, +675.7 ps
     - +481.6, +605.5, +675.7 ps
   * - hold slack at SS, TT, FF (both modes)
     - +18.3, +20.8, +9.4 ps
     - +18.3, +20.8, +9.4 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - clock slew at TT, port-register skew at SS
     - 59.3 ps, 18.4 ps
     - 59.3 ps, 18.4 ps
   * - static IR drop, VDD and VSS
     - 1.01%, 1.25%
     - 1.03%, 1.27%
   * - power at TT on the workload (SRAMs)
     - 142.2 mW (126.1 mW)
     - 144.9 mW (128.1 mW)
   * - cells (taps and fill apart), SLVT share
     - 42,353, 9.9%
     - 42,353, 10.2%
   * - instances touched by the ECO
     -
     - 125 resized, 0 added, 0.30%
   * - die, utilization
     - 554.04 x 140.13 um (77,638 um2), 52.8%
     - A0's
   * - router violations, DRC deck, LVS
     - 0; nothing judged in 168 of 840 windows; no open or short in 45,352 nets
     - the same

Not covered
~~~~~~~~~~~

* The release bars did not widen the DRC deck's sample: it ran on the same 168 of 840 windows as
  the ordinary runs. Six more draws on A0's GDS in the release clone (``signoff run
  signoff/cordoba_fdb.toml --only drc --seed N`` for N = 2 to 7, each with its own --out, about
  15 minutes each at 7 cores) passed too, with nothing judged and 93,465 to 101,174 markers in the
  rules that stock blocks break. Each draw is 168 windows, and the overlap between draws was not
  computed for them, and the die has not been checked whole. Seven more draws on B0's GDS from
  the release rebuild (run ``drc-draws-b0``, ``--seed`` 2 to 8 of B0's configuration, 13 to
  16 minutes each at 6 cores) passed too, with 93,465 to 101,174 markers in those rules. We placed
  each window of B0's eight draws on a grid of 56 by 15 windows from the extent of the shapes in
  its clipped GDS (a short KLayout script, not committed). Together they cover 428 of the 840
  windows. The draws after the first added 69, 53, 39, 27, 25, 22 and 25 windows, so the sample
  favours some windows and further draws would not soon cover the die.
* The databases were not rebuilt from an empty build folder at the release commit, as described
  above. Run ``release-1.0-rebuild`` did that for A0 afterwards, and run ``release-1.0-rebuild-2``
  for both revisions at the release commit itself (below).
* The project's clock check fails on the plan's insertion (470.7 to 509.3 ps at SS against
  300 ps), skew within a cluster (two clusters at SS, three at FF, 53.9 ps at worst) and the
  derived lead of one SRAM (30.9 ps at FF against 32 ps). These are the open rows of
  signoff/pending.

Rebuild from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release-1.0-rebuild`` cloned commit 5b8e480, whose flow, RTL, constraints and sign-off
configuration equal those of release commit 4ab5bd6 (the commits between them change only the
README and run records), linked its build folder to an empty folder, and ran
``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a new machine, 8 threads for routing and 4
elsewhere. It started at 07:01 and gave its verdict at 11:22, 4 h 21 min in all (synthesis 103 s,
placement 124 s, global route 426 s, detailed route 4,734 s, repair round 4,844 s, slew round
3,550 s). Every stage summary equalled the earlier builds': global route +6.1 ps setup and
-19.4 ps hold with 5,210 hold cells, detailed route 18,624 violations falling to 0 in the same
seven iterations, 184 cells from the repair round, none from the swap round, 10 from the slew
round, and the final database at +9.1 ps setup at SS, +9.4 ps hold at FF, 42,353 cells::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cordoba_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks open: clock_insertion clock_skew clock_sram_lead clock_insertion clock_skew
    signoff: parts that failed: signoff-clock

The record check held all 19 committed figures of A0 to the rebuild. B0's rounds were started on
the rebuilt database but had not finished when work stopped, so B0 has no rebuild from empty.


Both revisions from an empty build folder at the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release-1.0-rebuild-2`` cloned the release commit 4ab5bd6 itself on a new machine (Debian
13, OpenROAD 26Q2, Yosys 0.69, signoff 1.6d), linked its build folder to an empty folder, and ran
``make finish``, then ``make signoff SIGNOFF_FLAGS="--release -j 8"`` for A0 and, beside it,
``make b0``, ``make b0-signoff SIGNOFF_FLAGS=--release`` and ``make b0-equiv`` for B0, then
``make views-b0`` and the load test of both revisions. Detailed routing and the two rerouting ECO
rounds ran at their fixed 8 threads, the other stages at 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make finish`` (synthesis to GDS)
     - every stage summary equal to release-1.0-rebuild: global route +6.1 ps setup, -19.4 ps
       hold at FF, 5,210 hold cells, overflow 0; detailed route 0 violations; repair round 184
       cells; final +9.1 ps setup at SS, +9.4 ps hold at FF, 42,353 cells, 5,324 hold cells
     - 4 h 18 min (synthesis 108 s, placement 139 s, global route 534 s, detailed route
       5,261 s, repair round 4,991 s, slew round 3,781 s)
   * - ``make signoff`` for A0, with the views
     - ``SIGNOFF PASS cordoba_fdb: 29 passed``, record 19 of 19; own parts: scan shift,
       four-state reset and design check pass, clock check fails (open)
     - 28 min
   * - ``make b0``
     - B0 at 888.8 ps: +5.8 ps setup at SS, +9.4 ps hold at FF, SLVT 10.2% (4,333 of 42,353)
     - 4 min
   * - ``make b0-signoff``, ``make b0-equiv``
     - ``SIGNOFF PASS cordoba_fdb_b0: 30 passed``, frozen 10 of 10, record 20 of 20, touched
       0.30%; ``check slvt: ok (10.2% of 42353 cells)``. Each round's own database: equivalence
       6 of 6, frozen 10 of 10, placement and slack pass; its goals fail only on the three bench
       figures, which a run limited to those checks does not measure, as in runs/eco_b0.rst
     - 35 min and 4 min
   * - ``make views-b0``, load tests of A0 and B0
     - load test PASS at SS and FF for both; B0's abstract equals A0's byte for byte
     - 3 min

The whole release, from an empty folder to both verdicts, took 5 h 1 min. The figures of the table
above and of runs/signoff.csv came out the same. Sign-off's own lines::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cordoba_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks open: clock_insertion clock_skew clock_sram_lead clock_insertion clock_skew
    signoff: parts that failed: signoff-clock

    PASS  frozen       10 of 10 items passed, 197 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cordoba_fdb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clock check's figures are those of signoff/pending (470.7 to 509.3 ps mean insertion at SS,
group region skew 46.6 ps at SS and 53.9 ps at FF, u_group_mem1 lead 30.9 ps at FF). The commits
after 4ab5bd6 change no stage of A0's database except by comments and, in B0's rounds, the place
where a bad-input case is applied, so a build at a later commit gives the same databases; that
was not rebuilt a third time.
