Clock tree and post-tree repair, first pass
===========================================

Run ``cts-a0-1``: the stages ``cts``, ``repair`` and ``groute`` of flow/backend.mk on the stitched
database of run ``place-a0`` (commit beaa240 for the stages through stitching). The back-end
scripts are those of commit b51ffab. Timing is at SS and FF with the SDC
re-sourced after the tree, so the port budgets count from the tree's mean arrival. The SRAMs have
typical-only views, so every slack here is an estimate.

Clock tree. Each SRAM clock pin was moved behind a BUFx12 of its own at the channel mouth, so that
the tree builder balances it with the register tree instead of building a separate macro tree.
Insertion delay and skew per cluster at SS, from scripts/clock_report.tcl (ps)::

    cluster                   sinks      min     mean      max     skew
    west region                1614    597.0    612.7    640.2     43.2
    channel u_key_w0_h0         671    597.1    613.2    623.5     26.4
    channel u_key_w0_h1        1046    596.8    614.2    627.9     31.2
    channel u_result_w0        1113    601.7    618.2    635.6     33.9
    group region               1976    584.9    618.0    634.4     49.5
    channel u_result_w1         390    599.5    611.4    621.4     21.9
    channel u_key_w1_h0         654    584.7    613.3    688.7    104.1
    channel u_key_w1_h1         159    601.7    614.8    681.7     80.0
    evt_clk                     116    361.1    366.6    369.3      8.2

The SRAM clock pins arrive between 584.7 and 610.9 ps, inside their clusters' spread. The plan's
300 ps of insertion and 30 ps of skew within a cluster are missed: insertion is twice the plan in
every cluster, and the two eastern key channels spread over 80 and 104 ps.

Repair after the tree, both corners loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - after repair
   * - setup at SS, 925.9 ps
     - -78.0 ps, 1 endpoint
     - +40.5 ps
   * - hold at FF
     - -81.7 ps, TNS -60,476 ps, 3,485 endpoints
     - +7.2 ps
   * - hold at SS
     - -92.9 ps, 787 endpoints
     - +20.3 ps
   * - cells (taps and fill apart)
     - 35,549 before the tree
     - 50,546
   * - utilization, SLVT share
     - 50.2%, 8.8%
     - 52.0%, 6.6%

Repair inserted 12,593 hold buffers. Most of them sit on the 3,232 SRAM inputs, which need about
50 ps of hold at every corner, and on paths between clusters whose arrivals differ by up to
100 ps.

Global route. The router's final congestion report gave no overflow on any layer (21.3% usage,
1,117,597 um of wire)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          8376337       1781077           21.26%             0 /  0 /  0

With the global-route parasitics, setup at SS fell to -37.2 ps on 86 endpoints
(``u_key_w1_h1.s6_half_parity``, ``u_readback.s7_data``, ``u_key_w1_h1.s4_addr0``), and hold
repair at global route started from -36 ps and about -17.9 ns of TNS on SRAM inputs. That repair
stopped converging: after about 4,100 more buffers and 1,380 iterations its TNS stood at
-671 ps for the last 140 iterations, while the worst hold endpoint
``u_group.u_group_mem3.u_ram/addr_in[2]`` stayed at -33.6 ps from the start. It was still running
when this record was written and was not used. Why that endpoint does not move was not found;
the group memories' address pins are driven from edge-7 pin registers whose setup is also tight,
which may leave hold repair no legal buffer there.

Diagnosis. The insertion delay is high because every sink hangs on one flat tree from the west
edge, and the two east key channels' late sinks make skew that repair then pays for with hold
buffers. The next run should build the tree with a shorter trunk to the channels (clusters per
channel, M5 wire), and balance the SRAM clock buffers against their pin registers so that the
SRAM inputs need fewer hold buffers. The setup paths at global route are the same three stages
that bound placement; they need either RTL relief (a copy of the bank-select register per key
pair, a register on the read-back merge) or placement of the east channel's registers nearer its
mouth.

Not run: detailed routing, fill, GDS and the whole sign-off run.
