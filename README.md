# Cordoba-FDB

Cordoba-FDB is one slice of a data-center leaf switch's EVPN MAC-IP forwarding table. It takes one
lookup per cycle (bridge domain, MAC and inner flow fields), finds the MAC in a two-way cuckoo
table of 8,192 entries held in 16 SRAMs, and returns the remote leaf. A MAC behind a multihomed
Ethernet segment points at a group of up to eight leafs, and the flow hash picks a live member.
Link-down events from the tunnel monitor clear a leaf from every group in the background. The
block is one flat level, `cordoba_fdb`, on ASAP7: revision A0 at 1.08 GHz, and revision B0 at
1.125 GHz by timing ECO of A0's routed database.

![Routed layout of A0, run release-1.1](runs/route.png)

## Status

A0 is built on the locked outline (die 554.040 x 140.130 um) with a clock trunk of its own, and
its detailed route is closed by a scripted ECO of three rounds (runs/closure_a0.rst, runs/hold_cells.rst).
B0 is made from A0's final database by threshold swaps and timed at 888.8 ps (runs/eco_b0.rst).
Release 1.1 is commit 366ff40. From a fresh clone of it with an empty build folder, on a new
machine, both revisions gave SIGNOFF PASS at their own clocks under the release bars, and the
views of both built and loaded in an empty top (run release-1.1, runs/release.rst). It is a
layout-only release with release 1.0's RTL, pins, outline and grid. Hold repair may use the kit's
delay cells, the request input registers hang on an early branch of the clock tree, and wide
clock leaves are split, which took A0 from 5,324 hold-repair cells to 2,752. Release 1.0 (commit
4ab5bd6) is the earlier release and still builds from its commit.

A0 is nevertheless not signed off in full. The project's own clock check misses the plan's
300 ps insertion in every cluster (452.5 to 515.5 ps at SS) and its 30 ps skew within three
clusters at SS (35.2 ps at worst, and 43.5 ps at FF). These stand in `signoff/pending` with their
figures and causes, after six attempts at the tree for release 1.0 and the split of wide leaves
for release 1.1. The SRAM lead that release 1.0 missed is met. B0 freezes A0's clock tree, so the
same items hold for B0, whose port-register skew keeps only 0.8 ps of its 44.4 ps limit.

Both revisions also miss the specification's repair limit whenever row read-backs of one group
memory leave that memory too few free cycles. A group memory's sweep uses only cycles that no
request needs, and a read-back needs the memory that it names. With lookups of that memory in the
other 15 cycles, the limit is missed once its read-backs take more than about one reserved slot
in four. In `make repair-readback` (run repair-readback-3) the longest of eight link-down events
takes 36,810 cycles with read-backs in one reserved slot in three and 49,097 in one in two, and
with read-backs in every slot an event is still not done after 33,014 cycles. Only pending
configuration writes are exempt from the limit, so this stands in `signoff/pending` as
repair_readback. Meeting it needs an RTL change and a new layout of both revisions.

The RTL is frozen at commit 0b34845 (see the specification, Revisions and RTL freeze). Any later
RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures name the run that made them (runs/runs.rst). The SRAMs have typical-only views, so every
slack and power figure is an estimate. Release 1.0's figures come from runs signoff-a0-3,
eco-b0-3 and signoff-b0-4 at commit 865a5e7, and release-1.0 and release-1.0-rebuild-2 (commit
4ab5bd6, the latter from an empty build folder) gave the same. Release 1.1's come from run
release-1.1 (commit 366ff40, from an empty build folder), and the earlier builds recovery-a0-1 and
recovery-b0-1 of the same flow gave the same.

| Target | Specification | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| A0 setup slack, 925.9 ps | at least 0 | +9.1 ps at SS (TT +180.1, FF +260.3; shift +481.6), TNS 0 | +7.9 ps at SS (TT +191.7, FF +254.0; shift +483.9), TNS 0 | signoff-a0-3, release-1.1 |
| A0 hold slack | at least 0 | +18.3, +20.8 and +9.4 ps at SS, TT and FF, both modes | +23.8, +19.1 and +8.8 ps | signoff-a0-3, release-1.1 |
| B0 setup slack, 888.8 ps | at least 0 | +5.8 ps at SS (TT +143.0, FF +223.2; shift +481.6), TNS 0; A0's database alone -28.0 ps, TNS -186.5 ps, 15 endpoints | +5.4 ps at SS (TT +172.3, FF +229.2; shift +483.9), TNS 0; A0's database alone -29.2 ps, TNS -210.9 ps, 20 endpoints | signoff-b0-4, eco-b0-3, release-1.1 |
| B0 hold slack | at least 0 | +18.3, +20.8 and +9.4 ps at SS, TT and FF, both modes | +23.8, +19.1 and +8.8 ps | signoff-b0-4, release-1.1 |
| B0 instances touched | at most 5% | 0.30% (125 threshold swaps, none added or moved) | 0.41% (162 threshold swaps) | eco-b0-3, release-1.1 |
| Data slew and capacitance | Liberty (320 ps) | 302.8 ps and 14.6 fF of 23.0 at worst, both revisions | 303.6 ps and 15.7 fF | signoff-a0-3, signoff-b0-4, release-1.1 |
| Clock slew | 60 ps at TT | 59.3 ps | 46.5 ps | signoff-a0-3, release-1.1 |
| Port-register skew | 5% of the period (46.3 ps on A0, 44.4 ps on B0) | 18.4 ps at SS (core_clk) | 43.7 ps at SS, 0.8 ps inside B0's limit | signoff-a0-3, release-1.1 |
| Clock insertion and skew within a cluster | 300 ps and 30 ps planned | mean 470.7 to 509.3 ps at SS, missed; skew 17.5 to 46.6 ps at SS, over 30 ps in 2 of 8 clusters | mean 452.5 to 515.5 ps, missed; skew 19.4 to 35.2 ps at SS, over 30 ps in 3 of 9 clusters | signoff-a0-3, release-1.1 |
| SRAM clock lead at FF | 32 ps derived | 30.9 ps on u_group_mem1, missed by 1.1 ps | 37.7 ps or more on all 16 | signoff-a0-3, release-1.1 |
| Hold-repair cells | well under 3,000 asked | 5,324, missed (2,336 on the request inputs) | 2,752 (434 on the request inputs) | signoff-a0-3, release-1.1 |
| SLVT share | at most 35% (25% planned on A0) | A0 9.9% (4,208 of 42,353 cells), B0 10.2% (4,333) | A0 10.8% (4,290 of 39,848), B0 11.2% (4,452) | signoff-a0-3, eco-b0-3, release-1.1 |
| Outline and utilization | die at most 77,700 um2, 50%, 4:1 | die 554.040 x 140.130 um (77,638 um2), core 551.880 x 137.970 um (4.0:1), 52.8% routed | same die, 52.7% routed | signoff-a0-3, release-1.1 |
| Static IR drop | at most 3% per rail | A0 1.01% on VDD, 1.25% on VSS; B0 1.03% and 1.27% | the same | signoff-a0-3, signoff-b0-4, release-1.1 |
| DRC and LVS | clean | router 0; deck nothing judged in the 168 of 840 windows that sign-off ran, nor in six more draws of 168 on A0 and seven on B0; no open or short in 45,352 nets | router 0; deck nothing judged in 168 of 840 windows; no open or short in 42,848 nets | signoff-a0-3, signoff-b0-4, drc-draws-a0, drc-draws-b0, release-1.1 |
| Power | none given | A0 142.2 mW at TT on the workload, B0 144.9 mW | A0 142.4 mW (leakage 2.19 mW), B0 145.1 mW | signoff-a0-3, signoff-b0-4, release-1.1 |
| Cells | 56,000 at most (twice the planned 28,000) | 27,681 logic cells synthesized (30,198 in all); 42,353 routed (taps and fill apart) | 39,848 routed | signoff-a0-3, release-1.1 |
| Latency | at most 12 cycles | 11 cycles on every result | the same | signoff-a0-3, release-1.1 |
| Throughput | at least 933.4 lookups per 1,000 cycles | 937.5 | the same | signoff-a0-3, release-1.1 |
| Repair | at most 33,000 cycles | 28,426 at most by the interface's bound when every group memory is free once in 16 cycles; measured 16,392 at worst (test=starve) and 2,646 in the workload. **Missed** whenever row read-backs of one group memory leave it too few free cycles, which with lookups of that memory in the other 15 cycles means read-backs in more than about one reserved slot in four. Longest of eight events: 32,729 with read-backs in 1 of 4 reserved slots (met), 36,810 in 1 of 3, 49,097 in 1 of 2; in every slot an event is not done after 33,014 and is done 8,192 after the read-backs stop | the same | signoff-a0-3, release-1.1, repair-readback-3 |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | the same | signoff-a0-3, release-1.1 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | the same | signoff-a0-3, release-1.1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cordoba_fdb` |
| tb/ | reference model and self-checking testbench |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages, A0's closing ECO included |
| eco/ | B0's timing ECO rounds on A0's final database |
| scripts/ | the project's own checks (floorplan, scan chains, scan shift, four-state reset, SLVT share, clock tree) and the feed-point listing |
| signoff/ | sign-off configurations of A0 and B0, locked limits and the pending list |
| doc/ | specification, interface, integration notes and the plan review |
| runs/ | run table, run records, layout pictures and report excerpts |
| tests/ | simulation benches of the own checks, and bad inputs in tests/cases/ |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off; only
SIGNOFF PASS from it is signed off. It also uses OpenROAD-flow-scripts at `$FLOW_HOME` with the
ASAP7 kit, OpenROAD, Yosys (with its built-in slang reader), Verilator, Icarus Verilog and KLayout, and `jq` for `make b0-equiv`.

## Test command

    make ci

This is what `.ci/run` calls on a clean checkout. It runs `signoff run signoff/cordoba_fdb.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching
with its checks, `signoff run --early` on the placed database, the four-state reset run, the
testbench on a four-slot build of the RTL (`make bench-slots`), the scan shift through every chain,
and the project's own floorplan, scan and constraint checks. `make repair-readback` fails on the
design, as a listed miss, so it runs in `make signoff` and by itself rather than in CI.

## Other targets

| Target | What it does |
|---|---|
| `make place`, `make report-place` | the flow through placement and scan stitching, and its timing, area and picture |
| `make droute` | clock tree, repair, global and detailed routing (8 threads, about an hour to two and 30 GB) |
| `make eco2`, `make eco3`, `make eco4` | the closing ECO on the extracted routed database: a repair round with an incremental reroute, threshold-voltage swaps with no reroute, then a slew round with an incremental reroute |
| `make signoff` | A0 from a clean checkout to GDS and the hand-off views, then `signoff run` and the own checks of the final design (about five hours from an empty build folder, most of it in detailed routing and the two rerouting ECO rounds). It exits non-zero when a part fails other than by own checks that `signoff/pending` lists, or when the command gives neither SIGNOFF PASS nor OPEN |
| `make b0`, `make b0-equiv`, `make b0-signoff` | B0's ECO rounds on a copy of A0's final database, sign-off's equivalence, freeze, placement, slack and touched share on each round (`make b0-equiv-case` runs it on a damaged round), and B0's whole sign-off |
| `make views`, `make views-b0` | each revision's GDS, routed database, abstract LEF, Liberty at SS and FF, netlist, SPEF per corner and SDC per mode |
| `make views-timing`, `make views-timing-case` | flat timing of each corner from A0's views alone, failing on a negative slack, and the same script on a two-flop case that must fail |
| `make integration-load`, `make integration-load-b0` | each revision's LEF and Liberty loaded as a macro in an empty top, its ports timed against their budgets |
| `make channel-usage` | the routed wires across each channel's mouth, from which the channel widths are set |
| `make feed-points` | the supply feed points of the sign-off configurations' power table |
| `make scan-shift`, `make xcheck` | the scan shift and the four-state reset run |
| `make repair-readback` | the repair time with row read-backs of group memory 12 in every reserved slot or in one in 2, 3 or 4, and with status reads only; every slot, one in 2 and one in 3 miss the limit (about 15 s) |

`make signoff` finishes from the slew round's database. `FINISH_FROM=droute`, `eco2` or `eco3`
finishes from an earlier one, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.
