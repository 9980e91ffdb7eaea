Hand-off views and integration load test
========================================

Run views-a0-1 wrote A0's views from the final database of run eco3-a0-1 (commit c36d175's
layout, copied unchanged into this build folder, where every staged target reported "up to date")
and loaded them in an empty top. The views were written at commit 6d84108, and the flat timing
from the views ran at commit 104d982 on the same files. Run views-b0-standin-1 ran the B0 recipe
on a copy of A0's final folder placed at build/cordoba_fdb_b0/final/. It is a stand-in for the
B0 database, which did not exist yet, and its figures are A0's layout timed at 888.8 ps, not B0's.
OpenROAD 26Q2 ran with 4 threads, one corner or one mode a session.

::

    $ make views
    views a0: timing model at ss
    views a0: timing model at ff
    views a0: func constraints
    views a0: shift constraints
    (201 s in all)
    $ make -o b0 views-b0
    (the same four sessions, 212 s; -o b0 because eco/b0.mk is not there yet)

What changed in the views
-------------------------

The earlier recipe wrote both timing models from the full functional constraints and copied the
project's SDC files. The clock port's BUFx4 driver was then counted into every clock arc, the
Liberty gave the cells' area and listed VDD and VSS as plain inputs, and the SDC files still
sourced the sign-off helper and read ``CORE_PERIOD`` from the environment, so a B0 copy would
have carried 925.9 ps.

.. list-table::
   :header-rows: 1

   * - Item (A0, SS)
     - Earlier views
     - views-a0-1
   * - clock-to-output, core_clk to res_valid at 2.88 fF, rise
     - 741.0 ps
     - 706.6 ps
   * - Liberty area
     - 40,476 um2
     - 80,066 um2 (the outline)
   * - supply pins in the Liberty
     - VDD, VSS as inputs
     - none (in the abstract only)
   * - SDC
     - copies of the project's files
     - written by the timer, 925.9 ps (B0 888.8 ps), reference registers named
   * - SPEF
     - one file
     - one file for each corner, the same extraction

ASAP7's ``rcx_patterns.rules`` holds one density model (``DensityRate 1 0``), so there is one
extraction for both corners. The two SPEF files are copies of the final database's.

Flat timing from the views
--------------------------

``make views-timing`` reads the views' netlist, one corner's SPEF and the written functional SDC
in a session that has neither the flow's environment nor the sign-off helper. The SDC read with
no warning (the session's only warnings, ORD-2011, name the 22 tap, fill and decap masters, which
have no Liberty), and the figures equal those of the sign-off run eco3-a0-1 (setup +5.4 ps at SS, hold
+6.3 ps at FF) and the B0 miss of -31.7 ps that the routed report gave at 888.8 ps::

    views timing ss setup +5.4 ps       (stand-in at 888.8 ps: -31.7 ps)
    views timing ss hold +17.7 ps       (+17.7 ps)
    views timing ff setup +179.7 ps     (+142.6 ps)
    views timing ff hold +6.3 ps        (+6.3 ps)

Integration load test
---------------------

``make integration-load`` read the tech LEF, one cell LEF for the site, the block's abstract and
one corner's Liberty, linked tests/cases/cordoba_fdb_top.v and placed the block at (20, 20) in a
die 40 um larger than the outline. The clocks were propagated from the top's ports, so each edge
reaches the block's clock pin at 0, and each budget was moved by the views' mean clock arrival.
Both corners passed for A0::

    placed u_fdb (565.920 x 141.480 um) at 20.000 20.016
    ports: 702 in the top, 702 in the abstract, 702 in the Liberty
    revision a0, corner ss, core_clk 925.9 ps, mean arrival core_clk 573.2 ps, evt_clk 271.7 ps
    slack request ss setup +128.7 ps (req_op[0]), inside the block +13.5 ps
    integration load a0 ss: PASS
    revision a0, corner ff, core_clk 925.9 ps, mean arrival core_clk 350.6 ps, evt_clk 164.3 ps
    integration load a0 ff: PASS

Worst slack of each port group in ps, through the timing model at the top and inside the block
from its own constraints (cordoba_fdb_func_ports.txt). The groups follow the constraints. The
request group holds req_* and scan_in[0] to scan_in[7], the result group res_* and scan_out[0]
to scan_out[7], and the event groups hold chain 8's scan pin as well.

.. list-table::
   :header-rows: 1

   * - Group, check
     - A0 SS, top / block
     - A0 FF, top / block
     - stand-in SS, top / block
     - stand-in FF, top / block
   * - request setup
     - +128.7 / +13.5
     - +349.4 / +284.1
     - +91.6 / -23.6
     - +312.3 / +247.0
   * - request hold
     - +139.9 / +73.2
     - +57.4 / +17.1
     - +139.9 / +73.2
     - +57.4 / +17.1
   * - result setup
     - +114.7 / +108.6
     - +306.8 / +302.3
     - +77.6 / +71.5
     - +269.7 / +265.2
   * - result hold
     - +125.1 / +104.1
     - +63.2 / +52.5
     - +125.1 / +104.1
     - +63.2 / +52.5
   * - event in setup
     - +529.7 / +433.8
     - +765.4 / +717.0
     - +529.7 / +433.8
     - +765.4 / +717.0
   * - event in hold
     - +72.8 / +66.7
     - +60.9 / +49.0
     - +72.8 / +66.7
     - +60.9 / +49.0
   * - event out setup
     - +673.2 / +662.0
     - +849.7 / +842.3
     - +673.2 / +662.0
     - +849.7 / +842.3
   * - event out hold
     - +293.2 / +271.9
     - +170.7 / +160.4
     - +293.2 / +271.9
     - +170.7 / +160.4

The stand-in failed at SS, as A0's layout should at B0's period::

    slack request ss setup +91.6 ps (req_op[0]), inside the block -23.6 ps
    FAIL request misses its setup budget inside the block by 23.6 ps
    integration load b0 ss: FAIL, 1 problem(s)
    integration load b0 ff: PASS

The timing model reads better than the block at every port, most at the request inputs at SS
(115.2 ps). The first version of the load test timed the model alone, and the stand-in passed it
with +91.6 ps while the block missed by 23.6 ps. We timed the same database at SS alone in a
scratch session to find the cause. With the project's constraints the request inputs had
+13.1 ps (the reference register taken at SS only), +44.8 ps without ``set_driving_cell``, and
+119.6 ps with every derate at 1. The rest is the difference between the mean arrival and the
reference register's (582.3 ps against 573.2 ps). So about 75 ps is the 5% derate that the model
writer sets aside, and 32 ps the BUFx4 drive and its slew, which the model replaces by an ideal
edge. The views now carry the block's own port slack, and the load test fails where it is
negative, whatever the model shows.

With an ideal clock at the top, the first attempt showed -372.3 ps on the request inputs at SS.
OpenSTA moved the block's clock pin early by the model's min_clock_tree_path (a line "macro clock
tree delay -501.08" in the path), as if the ideal edge were at the block's registers. The load
test now propagates the clocks.

Not checked
-----------

* B0 itself in this record. The final views of both revisions are below.
* The GDS and the routed database were copied, not read back. No DRC or LVS ran on the views.
* The shift mode has no timing model. Its SDC was written, and its port report is in the views
  folder, but the load test times the functional mode only.
* The model has one clock-to-output table per arc, so the load test's output hold uses the same
  delay as setup.
* There is no TT view, and the models rest on the SRAMs' typical-only Liberty with its 10%
  derate inside the block, so every figure here is an estimate.
* The abstract has no antenna figures.
* The port report of the functional mode printed 16 warnings STA-1010 (no common period between
  core_clk and evt_clk), from timing the event groups. Every path between the clocks is bounded
  by set_max_delay, so these warnings name no untimed path.
* The Liberty text is not the same byte for byte between runs (the order of some timing groups
  changes); sorted, the files of two runs on the same database were equal.

Final views of A0 and B0
------------------------

Runs views-a0-3 and views-b0-1 (commit 865a5e7) wrote the views of the signed-off databases:
A0's of run signoff-a0-3 (``make signoff`` writes them), and B0's of run signoff-b0-4
(``make -o b0 views-b0``, since ``make b0`` had just built that database). Flat timing from the
views and the load test in an empty top followed at SS and FF. B0's abstract equals A0's byte
for byte, as it must, since B0 changes no pin, outline or blockage.

::

    views timing ss setup +9.1 ps       (B0 at 888.8 ps: +5.8 ps)
    views timing ss hold +18.3 ps       (+18.3 ps)
    views timing ff setup +258.9 ps     (+221.8 ps)
    views timing ff hold +9.4 ps        (+9.4 ps)

    placed u_fdb (554.040 x 140.130 um) at 20.000 20.016
    ports: 702 in the top, 702 in the abstract, 702 in the Liberty
    revision b0, corner ss, core_clk 888.8 ps, mean arrival core_clk 471.7 ps, evt_clk 177.7 ps
    slack result ss setup +19.9 ps (res_dest[0]), inside the block +6.6 ps
    integration load b0 ss: PASS
    integration load b0 ff: PASS

The flat timing equals sign-off's setup at SS and hold at both corners. Sign-off's FF setup is
1.4 ps higher on both revisions (+260.3 and +223.2 ps, on the output path of res_dest[0]), and
the cause of that difference was not traced. Worst slack of each port group in ps, at the top through the timing
model and inside the block from its own constraints:

.. list-table::
   :header-rows: 1

   * - Group, check
     - A0 SS, top / block
     - A0 FF, top / block
     - B0 SS, top / block
     - B0 FF, top / block
   * - request setup
     - +241.8 / +142.0
     - +376.9 / +318.3
     - +204.7 / +104.9
     - +339.8 / +281.2
   * - request hold
     - +136.4 / +88.1
     - +60.5 / +21.9
     - +136.4 / +88.1
     - +60.5 / +21.9
   * - result setup
     - +57.0 / +43.7
     - +264.9 / +258.9
     - +19.9 / +6.6
     - +227.8 / +221.8
   * - result hold
     - +149.4 / +126.8
     - +69.3 / +57.0
     - +149.4 / +126.8
     - +69.3 / +57.0
   * - event in setup
     - +533.1 / +447.3
     - +766.5 / +720.4
     - +533.1 / +447.3
     - +766.5 / +720.4
   * - event in hold
     - +103.1 / +99.1
     - +77.6 / +63.3
     - +103.1 / +99.1
     - +77.6 / +63.3
   * - event out setup
     - +686.2 / +674.6
     - +861.4 / +854.9
     - +686.2 / +674.6
     - +861.4 / +854.9
   * - event out hold
     - +286.7 / +263.5
     - +167.5 / +155.5
     - +286.7 / +263.5
     - +167.5 / +155.5

The mean clock arrival at the block's registers is 471.7 ps at SS and 348.3 ps at FF for core_clk
in both revisions, and 177.7 and 133.3 ps for evt_clk. B0's result outputs keep 6.6 ps of their
400 ps budget inside the block at SS. The other items of "Not checked" above still hold for these
views: no DRC or LVS on the copied GDS, no timing model of the shift mode, no TT view and no
antenna figures in the abstract.

Views of the recovery builds
----------------------------

Runs views-a0-4 and views-b0-2 (flow of commit 0adb3f7) wrote the views of recovery-a0-1's and
recovery-b0-1's final databases (runs/hold_cells.rst). ``make signoff`` wrote A0's, and B0's came
from ``make -o b0 -o finish views-b0``, since the B0 database had just been built. B0's abstract
again equals A0's byte for byte. The flat timing from the views and both load tests passed::

    views timing ss setup +7.9 ps       (B0 at 888.8 ps: +5.4 ps)
    views timing ss hold +23.8 ps       (+23.8 ps)
    views timing ff setup +254.0 ps     (+229.2 ps)
    views timing ff hold +8.8 ps        (+8.8 ps)

    revision a0, corner ss, core_clk 925.9 ps, mean arrival core_clk 470.0 ps, evt_clk 175.0 ps
    integration load a0 ss: PASS
    integration load a0 ff: PASS
    integration load b0 ss: PASS
    integration load b0 ff: PASS

The flat timing equals sign-off's at both corners this time, FF setup included. Worst slack of
each port group in ps, at the top through the timing model and inside the block:

.. list-table::
   :header-rows: 1

   * - Group, check
     - A0 SS, top / block
     - A0 FF, top / block
     - B0 SS, top / block
     - B0 FF, top / block
   * - request setup
     - +180.3 / +84.1
     - +367.5 / +310.5
     - +143.2 / +47.0
     - +330.4 / +273.4
   * - request hold
     - +138.2 / +93.1
     - +69.8 / +31.2
     - +138.2 / +93.1
     - +69.8 / +31.2
   * - result setup
     - +77.1 / +68.5
     - +272.3 / +266.4
     - +40.0 / +31.4
     - +235.2 / +229.3
   * - result hold
     - +125.4 / +107.5
     - +46.2 / +38.7
     - +125.4 / +107.5
     - +46.2 / +38.7
   * - event in setup
     - +520.6 / +434.5
     - +760.3 / +713.9
     - +520.6 / +434.5
     - +760.3 / +713.9
   * - event in hold
     - +86.2 / +89.9
     - +67.0 / +59.8
     - +86.2 / +89.9
     - +67.0 / +59.8
   * - event out setup
     - +672.9 / +661.2
     - +851.7 / +845.3
     - +672.9 / +661.2
     - +851.7 / +845.3
   * - event out hold
     - +254.0 / +230.7
     - +146.0 / +134.5
     - +254.0 / +230.7
     - +146.0 / +134.5

Against release 1.0 the request inputs lost 58 ps of setup inside the block at SS (+142.0 to
+84.1 ps on A0), because their registers are now clocked about 42 ps ahead of the others, and the
request hold at FF gained 9 ps (+21.9 to +31.2 ps) with a quarter of the hold cells. The result
outputs gained 25 ps of setup at SS (B0 +6.6 to +31.4 ps). The mean clock arrival is 470.0 ps at SS
and 342.1 ps at FF for core_clk (471.7 and 348.3 ps before). The items under "Not checked" above
still hold for these views.
