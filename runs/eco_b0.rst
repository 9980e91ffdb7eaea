Timing ECO of B0
================

B0 is A0's routed database at 888.8 ps. ``make b0`` copies A0's final database and its SPEF to
build/cordoba_fdb_b0, runs the two rounds under eco/, and writes B0's database, DEF, GDS and SPEF
to build/cordoba_fdb_b0/final. Every round only swaps cells between their R, L and SL flavours,
which share one layout above the diffusion, so no wire moves and no routing runs. The rounds time
on A0's extracted parasitics, and the finish step extracts the final database again. The SRAMs
have typical-only views, so every slack here is an estimate.

The delivered B0 is run ``eco-b0-3`` (``make b0-rounds`` and ``make b0-equiv``, commit 865a5e7)
on A0's final database of run ``signoff-a0-3``, which has the slew round of the closing ECO
(runs/closure_a0.rst). Run ``eco-b0-2`` made the same swaps on the database before the slew round
and is summarized at the end, with the first rounds on the earlier layout.

Cause
-----

At 888.8 ps A0's final database misses setup at SS by 28.0 ps on 15 endpoints (TNS -186.5 ps).
Hold stands at +9.4 ps at FF and +18.3 ps at SS. By start and end register banks (A0's own routed
report)::

    -28.0 ps     3  u_key_w1_h1.s5_key[*] -> u_key_w1_h0.s6_match[*]
    -25.6 ps    19  u_group.select_q8[*] -> u_group.row_q9[*]
    -21.4 ps     2  u_key_w1_h1.s5_key[*] -> u_key_w1_h1.s6_match[*]
    -15.2 ps     1  u_key_w0_h1.s6_half_parity[*] -> u_group.error_q7
     -9.0 ps    19  u_key_w1_h0.s6_read -> u_readback.s7_data[*]
     -2.4 ps    10  u_key_w1_h0.s6_match[*] -> u_group.g_pins[*].u_pins.addr[*]

Those paths run through RVT and LVT gates and buffers, so threshold swaps reach them without
moving a wire.

Rounds
------

``eco/round1.tcl`` swaps every R and L gate on the SS paths that lack 5 ps of setup slack to SLVT,
in passes, and stops once a pass finds nothing or gains less than 1 ps of TNS. Registers and
clock cells keep their flavour, and so does any gate with less than 15 ps of hold slack through
it. The round then undoes its own swaps on any hold path under 5 ps, and fails if any change is
not a swap between flavours of one cell::

    round1 pass 1: 119 gates to SLVT, 0 kept for hold; setup ss -2.3 ps, tns -2.3 ps, 1 failing
    round1 pass 2: 6 gates to SLVT, 0 kept for hold; setup ss 5.8 ps, tns 0.0 ps, 0 failing
    round1 pass 3: 0 gates to SLVT, 0 kept for hold; setup ss 5.8 ps, tns 0.0 ps, 0 failing
    round1: 0 cells restored for hold under 5.0 ps

It swapped 125 gates (82 from RVT, 43 from LVT). ``eco/round2.tcl`` tries a faster flavour on each register that still fails
and then one more pass of gate swaps. With no failing endpoint left it changed nothing, and its
database equals round one's.

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted, 888.8 ps)
     - A0 final
     - after round one
     - after round two, extracted again
   * - setup at SS (WNS, TNS)
     - -28.0 ps, TNS -186.5 ps, 15 endpoints
     - +5.8 ps, TNS 0
     - +5.8 ps, TNS 0
   * - hold at FF and SS
     - +9.4 and +18.3 ps
     - +9.4 and +18.3 ps
     - +9.4 and +18.3 ps
   * - SLVT share
     - 9.9% (4,208 of 42,353)
     - 10.2% (4,333)
     - 10.2% (4,333)
   * - cells swapped in the round, in all rounds
     -
     - 125, 125
     - 0, 125
   * - share of A0's 42,353 cells (sign-off's eco_touched_pct)
     -
     - 0.30%
     - 0.30%

Each round's database went through sign-off's own equivalence, freeze, placement and slack checks
(``make b0-equiv``, each round with its own --out). Both rounds passed equivalence (6 of 6
items), the freeze (10 of 10: logic, clock tree, pins, pin order, outline, placement and the
grid's V7 to M9), placement and slack, with setup +5.8 ps at SS and hold +9.4 ps at FF by
sign-off's own figures, and ``eco_touched_pct=0.29514``::

    round1:
    PASS  placement    4 of 4 items passed, 42 s
    PASS  frozen       10 of 10 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  slack        39 of 39 items passed, 201 s

The goals check of those partial runs passed the die area and the touched share and could not
judge the three bench goals, since the bench does not run there (``this run measured no figure
bench_lookups_per_kcycle``). For that reason ``make b0-equiv`` used to end with an error on every
run. It now reads each round's report.json and judges only equivalence, the freeze, placement,
slack and the goals other than the bench's, ``eco_touched_pct`` among them. A round passes when
those four checks and those goals passed, and the three bench goals may only report that the run
measured no figure. Sign-off's own verdict for each round is still ``SIGNOFF FAIL``, on the goals
check alone. Run ``b0-equiv-2`` (``make b0-equiv``, commit e730699) exited 0 after 5 min 23 s,
with the same figures on both rounds as above (``eco_touched_pct=0.29514``)::

    round1:
    PASS  placement    4 of 4 items passed, 41 s
    PASS  frozen       10 of 10 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  slack        39 of 39 items passed, 157 s
    ERROR goals        2 of 5 items passed, 0 s
    SIGNOFF FAIL cordoba_fdb_b0 (not signed off): 4 passed; failed: goals; not run: lock, design, ...
    round1: equiv, frozen, placement, slack and eco_touched_pct passed
    round2:
    PASS  placement    4 of 4 items passed, 31 s
    PASS  frozen       10 of 10 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  slack        39 of 39 items passed, 157 s
    ERROR goals        2 of 5 items passed, 0 s
    SIGNOFF FAIL cordoba_fdb_b0 (not signed off): 4 passed; failed: goals; not run: lock, design, ...
    round2: equiv, frozen, placement, slack and eco_touched_pct passed

The bench goals are judged by B0's whole sign-off below.

Sign-off
--------

``make b0-signoff SIGNOFF_FLAGS=--record`` on this B0 (run ``signoff-b0-4``, commit 865a5e7)
passed every check::

    check slvt: ok (10.2% of 42353 cells)
    PASS  frozen       10 of 10 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cordoba_fdb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The freeze check found 0 changes in logic, clock tree, pins, pin order, outline, placement and the
grid's V7 to M9 layers, with 125 cells resized and none added, removed or moved
(``eco_touched_pct`` 0.30, at most 5).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, signoff-b0-4, 888.8 ps)
     - SS
     - TT
     - FF
   * - setup slack, func (shift)
     - +5.8 ps (+481.6 ps)
     - +143.0 ps (+605.5 ps)
     - +223.2 ps (+675.7 ps)
   * - hold slack, both modes
     - +18.3 ps
     - +20.8 ps
     - +9.4 ps
   * - port-register skew, core_clk (limit 44.4 ps)
     - 18.4 ps
     - 14.9 ps
     - 13.8 ps
   * - worst data slew (limit 320 ps)
     - 302.8 ps
     - 284.0 ps
     - 275.6 ps

TNS is 0 in every mode and corner. The worst setup path at SS is ``u_request.s3_wdata[215]`` to
``u_key_w1_h1.s4_wdata[215]`` (+5.8 ps), and the result port ``res_dest[0]`` has +9.9 ps. Clock
slew is 59.3 ps at TT. Static IR drop is 1.03% on VDD and 1.27% on VSS, and power is 144.9 mW at
TT on the workload at 888.8 ps (128.1 mW of it in the SRAMs). The router's checker found 0
violations, the DRC deck found nothing judged in the 168 of 840 windows that it ran, and LVS found
no open or short in 45,352 nets. B0 has 42,353 cells, as A0.

B0 on the recovery flow's A0
----------------------------

Run ``recovery-b0-1`` made B0 from the final database of run recovery-a0-1 (flow of commit
0adb3f7, runs/hold_cells.rst), with eco/ unchanged, since no report of that database asked for a
change. That A0 missed 888.8 ps by 29.2 ps (TNS -210.9 ps, 20 endpoints), much as release 1.0's
did. Round one took six passes::

    round1 pass 1: 133 gates to SLVT, 0 kept for hold; setup ss -6.5 ps, tns -8.4 ps, 2 failing
    round1 pass 5: 6 gates to SLVT, 0 kept for hold; setup ss 3.5 ps, tns 0.0 ps, 0 failing
    round1 pass 6: 5 gates to SLVT, 0 kept for hold; setup ss 5.4 ps, tns 0.0 ps, 0 failing
    cells changed in the round 162; changed from A0 162 (0 registers), 0.41% of 39848 cells

Round two changed nothing. ``make b0-equiv`` (run ``b0-equiv-3``) passed both rounds on
equivalence, the freeze, placement, slack and ``eco_touched_pct=0.40654``, and
``make b0-signoff SIGNOFF_FLAGS="--record -j 8"`` passed every check::

    check slvt: ok (11.2% of 39848 cells)
    SIGNOFF PASS cordoba_fdb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +5.4 ps at SS (TT +172.3, FF +229.2 ps; the earlier record said +155.6 at TT, see runs/release.rst), on ``u_key_w1_h1.s6_read`` into
``u_readback.s7_data[203]``, and the result port ``res_dest`` keeps +29.8 ps. Hold is +23.8, +19.1
and +8.8 ps at SS, TT and FF. The port-register skew is 43.7 ps at SS against B0's 44.4 ps, since
the request input registers' early branch of A0's tree comes with it, so B0 holds only 0.8 ps of
margin there. Static IR drop is 1.03% on VDD and 1.27% on VSS, power 145.1 mW at TT (128.1 mW in
the SRAMs), clock slew 46.5 ps at TT. LVS found no open in 42,848 nets, and DRC nothing judged in
168 of 840 windows. The figures of both releases side by side are in runs/hold_cells.rst.

Earlier B0 runs
---------------

Run ``eco-b0-2`` and its sign-off ``signoff-b0-3`` (commit 02451f5) ran the same rounds on A0's
database before the slew round (signoff-a0-1). They swapped 125 gates as well and reached +5.8 ps
at SS, and B0's sign-off then failed only on A0's two slew misses: seven data pins up to 536 ps
against 320 ps, and one clock leaf at 61.2 ps against 60 ps at TT. One needed new buffers on a
test-enable net, which B0's swap-only rounds do not add, and the other a larger clock buffer,
which the freeze of the clock tree forbids, so both went to A0's closing ECO as its slew round.

Earlier rounds on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs ``eco-b0-1`` and ``signoff-b0-2`` (commits e478af9 and e72acc7) ran the same rounds on A0's
final database of run eco3-a0-1 (die 565.92 x 141.48 um). That database missed 888.8 ps by
31.7 ps on 54 endpoints (TNS -713.4 ps). Round one swapped 406 gates (0.76% of 53,657 cells) and
left one endpoint, ``u_key_w1_h1.s6_match[1]``, at -28.5 ps, where every gate was already SLVT
and the XOR before the register took 154 ps behind a BUFx4f driving 39.8 fF. Round two found no
register flavour that kept 5 ps of hold on that register's scan link, and changed nothing. B0's
sign-off on that database ended open on that endpoint and on the die goal of that outline.
