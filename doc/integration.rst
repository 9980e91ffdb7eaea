Cordoba-FDB integration notes
=============================

Cordoba-FDB is a flat hard block, `cordoba_fdb`, placed in the row between the
tunnel-encapsulation table and buffer admission. It talks to the crossbar on its west edge and to
the tunnel liveness monitor on its east edge. These notes say what the chip must provide. The
ports and their behaviour are in the Cordoba-FDB interface document.

Clocks and timing budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - core_clk
     - 925.9 ps on A0, 888.8 ps on B0, 10 ns in scan shift
     - west edge
   * - evt_clk
     - 2.0 ns, asynchronous to core_clk, 10 ns in scan shift
     - east edge

The block's port timing is budgeted against the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - req_*
     - inputs arrive 355 ps after the clock edge
   * - res_*
     - outputs are needed 400 ps before the next edge
   * - evt_valid, evt_leaf, evt_ready
     - 0.9 ns in and out, against evt_clk

The same budgets hold on A0 and B0. Each port is driven by the equivalent of BUFx4 and sees
5 fF. core_rst_n, evt_rst_n, test_mode and scan_en are asynchronous or static.

Resets and start-up
-------------------

At power-up, hold core_rst_n and evt_rst_n low together for at least 4 cycles of each clock, with
both clocks running. Send the first request at the sixth core_clk edge after core_rst_n rises or
later, and never at the fifth. The tunnel monitor needs no timing of its own beyond the
evt_valid and evt_ready handshake.

Either reset may later be pulsed alone. A core reset drops the results in flight and keeps the
tables and the queued link-down events. An event reset empties the event FIFO. The rules are in
the interface document's Resets section.

Crossbar schedule
-----------------

The block takes a request in every cycle, with no back-pressure. To meet the repair bound, the
crossbar keeps one cycle in 16 free of lookups and uses it for configuration operations, and the
control plane does not keep a group row write or read-back pending for a long time while a link
goes down. Results return in order, exactly 11 cycles after their requests.

Software writes every table row with its parity bits set, and reads res_perr on lookups.
A mass withdrawal of a leaf from a group is one group row write.

Physical
--------

All request and result pins are on the west edge in the crossbar's order, and the event pins on
the east edge below the macro row. No pin is on the north or south edge. Signals use M2 to M7 and
the block leaves M8 and M9 to the supply, whose pins are on M9. The chip's grid must land on the
M9 pins at the feed points stated in the specification's Power section.

Scan
----

Nine chains, scan_in[i] to scan_out[i]. Chains 0 to 7 are on core_clk and chain 8 on evt_clk.
The chains invert, because the scan flop has only an inverted output. Shift with test_mode = 1
and scan_en = 1, both clocks at 100 MHz.
