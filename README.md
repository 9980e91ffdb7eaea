# Cordoba-FDB

Cordoba-FDB is one slice of a data-center leaf switch's EVPN MAC-IP forwarding table. It takes one
lookup per cycle (bridge domain, MAC and inner flow fields), finds the MAC in a two-way cuckoo
table of 8,192 entries held in 16 SRAMs, and returns the remote leaf. A MAC behind a multihomed
Ethernet segment points at a group of up to eight leafs, and the flow hash picks a live member.
Link-down events from the tunnel monitor clear a leaf from every group in the background. The
block is one flat level, `cordoba_fdb`, on ASAP7: revision A0 at 1.08 GHz, and revision B0 at
1.125 GHz by timing ECO of A0's routed database.

![Routed layout of A0](runs/route.png)

## Status

Not signed off. Revision A0 has been taken from RTL to GDS and through a whole `signoff run` in
both modes (run route-a0-2, runs/route_first_pass.rst). DRC, LVS, IR drop, equivalence, the
RTL comparison, crossings, power and the bench passed there. Setup (-46.7 ps), hold (-25.2 ps),
data slew, clock slew and port-register skew failed, and so did the project's clock check against
the plan's 300 ps insertion and 30 ps skew. These items stand in `signoff/pending` with their
figures. That database is the detailed route without the timing ECO: `flow/eco.tcl` repairs them
before its reroute, but its incremental detailed route has not converged yet. B0 has not been
started.

The RTL is frozen at commit 0b34845 (see the specification, Revisions and RTL freeze). Any later
RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures name the run that made them (runs/runs.rst) and its commit. The SRAMs have typical-only
views, so every slack and power figure is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| A0 setup slack at SS, 925.9 ps | at least 0 | -46.7 ps, TNS -189.0 ps, 17 endpoints | route-a0-2, 98a7655 |
| A0 hold slack at FF and SS | at least 0 | -25.2 ps at FF (218 endpoints, TNS -1,124 ps), -15.3 ps at SS (1 endpoint) | route-a0-2, 98a7655 |
| B0 setup slack at SS, 888.8 ps, on A0's routed database | at least 0 | -83.8 ps, TNS -1,836 ps, 77 endpoints | route-a0-2, 98a7655 |
| Clock insertion and skew within a cluster | 300 ps and 30 ps planned | mean 606 to 629 ps at SS; skew 54.5 to 145.6 ps | route-a0-2, 98a7655 |
| SLVT share | at most 35% (25% planned on A0) | 6.5% (3,395 of 52,321 cells) | route-a0-2, 98a7655 |
| Utilization and outline | 50%, 4:1 | 48.5% at the floorplan, 52.2% routed; core 563.76 x 139.32 um (4.05:1) | route-a0-2, 98a7655 |
| Static IR drop | at most 3% per rail | 1.03% on VDD, 1.15% on VSS | route-a0-2, 98a7655 |
| DRC and LVS | clean | router 0; deck 0 in the 171 of 855 windows that sign-off ran; LVS no open or short in 55,086 nets | route-a0-2, 98a7655 |
| Power | none given | 142.9 mW at TT on the workload, 126.1 mW of it in the SRAMs | route-a0-2, 98a7655 |
| Cells | about 46,000 planned, 92,000 at most | 27,681 logic cells synthesized (30,198 in all); 52,321 routed (taps and fill apart) | route-a0-2, 98a7655 |
| Latency | at most 12 cycles | 11 cycles on every result | route-a0-2, 98a7655 |
| Throughput | at least 933.4 lookups per 1,000 cycles | 937.5 | route-a0-2, 98a7655 |
| Repair | at most 33,000 cycles | 16,392 at most (test=starve), 2,646 in the workload | route-a0-2, 98a7655 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | route-a0-2, 98a7655 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | route-a0-2, 98a7655 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cordoba_fdb` |
| tb/ | reference model and self-checking testbench |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages, ECO included |
| scripts/ | the project's own checks (floorplan, scan chains, scan shift, four-state reset, SLVT share, clock tree) and the feed-point listing |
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
with its checks, `signoff run --early` on the placed database, the four-state reset run, the scan
shift through every chain, and the project's own floorplan, scan and constraint checks.

## Other targets

| Target | What it does |
|---|---|
| `make place`, `make report-place` | the flow through placement and scan stitching, and its timing, area and picture |
| `make droute` | clock tree, repair, global and detailed routing (8 threads, about 50 minutes and 30 GB) |
| `make eco` | the timing ECO on the extracted routed database, rerouted in detail (its reroute has not converged yet) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run` and the own checks of the final design (about two hours) |
| `make views` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC in build/cordoba_fdb/views |
| `make feed-points` | the supply feed points of the sign-off configuration's power table |
| `make scan-shift`, `make xcheck` | the scan shift and the four-state reset run |

`make signoff` finishes from the routed database as it is. `FINISH_FROM=eco` finishes from the
ECO's database instead, once its reroute converges, and `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv.
