# Cordoba-FDB

Cordoba-FDB is one slice of a data-center leaf switch's EVPN MAC-IP forwarding table. It takes one
lookup per cycle (bridge domain, MAC and inner flow fields), finds the MAC in a two-way cuckoo
table of 8,192 entries held in 16 SRAMs, and returns the remote leaf. A MAC behind a multihomed
Ethernet segment points at a group of up to eight leafs, and the flow hash picks a live member.
Link-down events from the tunnel monitor clear a leaf from every group in the background. The
block is one flat level, `cordoba_fdb`, on ASAP7: revision A0 at 1.08 GHz, and revision B0 at
1.125 GHz by timing ECO of A0's routed database.

![Placed layout](runs/placement.png)

## Status

Not signed off. The RTL, the testbench (with coverage and mutants) and the flow through placement
and scan stitching are done and run in CI, and the placed design meets setup at both clocks with
ideal clocks. The clock tree, post-tree repair and a global route (no overflow) have run once, and hold
repair at global route did not converge; detailed routing, GDS and the first whole sign-off run
are the next work, so no whole `signoff run` has been made yet
and `signoff/pending` is still empty. The RTL is not frozen yet, because the routed timing may
still call for RTL changes.

## Targets

Figures name the run that made them (runs/runs.rst) and its commit. Slack before routing comes
from ideal clocks and the SRAMs' typical-only views, so it is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| A0 setup slack at SS, 925.9 ps | at least 0 | +43.7 ps placed (estimate) | place-a0, beaa240 |
| A0 hold slack at FF | at least 0 | +13.3 ps placed, ideal clocks (estimate) | place-a0, beaa240 |
| B0 setup slack at SS, 888.8 ps | at least 0 | +6.6 ps placed (estimate) | place-a0, beaa240 |
| After the clock tree and repair, SS setup and FF hold | at least 0 | +40.5 ps and +7.2 ps (estimate); -37.2 ps setup at global route | cts-a0-1, b51ffab |
| Clock insertion and skew within a cluster | 300 ps and 30 ps planned | about 615 ps; 22 to 104 ps | cts-a0-1, b51ffab |
| Routed timing, both modes and corners | at least 0 | not yet routed | |
| SLVT share | at most 35% (25% planned on A0) | 8.8% of cells | place-a0, beaa240 |
| Utilization and outline | 50%, 4:1 | 48.5% at the floorplan, 50.2% placed; core 563.76 x 139.32 um (4.05:1) | place-a0, beaa240 |
| Static IR drop | at most 3% per rail | not yet run | |
| Cells | about 46,000 planned, 92,000 at most | 27,712 logic cells (30,257 in all) | synth-a0, 68f4b65 |
| Latency | at most 12 cycles | 11 cycles on every result | function-ci, beaa240 |
| Throughput | at least 933.4 lookups per 1,000 cycles | 937.5 | function-ci, beaa240 |
| Repair | at most 33,000 cycles | 16,392 at most (test=starve), 2,646 in the workload | function-ci, beaa240 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | function-ci, beaa240 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | function-ci, beaa240 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cordoba_fdb` |
| tb/ | reference model and self-checking testbench |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| scripts/ | the project's own checks (floorplan, scan chains, scan shift, four-state reset, SLVT share) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes and the plan review |
| runs/ | run table, run records, layout pictures and report excerpts |
| tests/ | simulation benches of the own checks, and bad inputs in tests/cases/ |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off; only
SIGNOFF PASS from it is signed off. It also uses OpenROAD-flow-scripts at `$FLOW_HOME` with the
ASAP7 kit, OpenROAD, Yosys (with its built-in slang reader), Verilator, Icarus Verilog and KLayout.

## Test command

    make ci

This is what `.ci/run` calls on a clean checkout. It runs `signoff run signoff/cordoba_fdb.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching
with its checks, `signoff run --early` on the placed database, and the project's own floorplan,
scan and constraint checks.

Other targets: `make place` (the flow through placement), `make report-place` (timing, area and
picture of the placed design), `make scan-shift`, `make xcheck`.
