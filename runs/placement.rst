Placement of A0 at SS
=====================

Run ``place-a0``: ``make report-place`` at commit beaa240 (the flow through placement and scan
stitching, 4 threads). Timing is at the SS corner with ideal clocks and placement parasitics,
5% OCV on cells and nets, 10% on the SRAMs, 27 ps setup and 8 ps hold uncertainty, scan flops in.
The SRAM delays come from their typical-only views with the derate, so every slack below is an
estimate until the memories have a slow-corner model.

.. list-table::
   :header-rows: 1

   * - Figure
     - 925.9 ps (A0)
     - 888.8 ps (B0)
   * - worst setup slack at SS
     - +43.7 ps
     - +6.6 ps
   * - setup TNS at SS
     - 0
     - 0
   * - worst hold slack at FF
     - +13.3 ps
     -
   * - overflow of a trial global route
     - 0
     -

Size: die 565.920 x 141.480 um, core 563.760 x 139.320 um, 35,549 cells and 3,423 taps, 5,873.5 um2
of standard cells, utilization 50.2% (48.5% at the floorplan), SLVT 8.8% of cells.

Worst setup paths at 925.9 ps, as the report gives them::

      43.7  u_key_w1_h1.u_bank0.u_ram/rd_out[118]     -> u_key_w1_h1.s6_half_parity[3]$_SDFF_PP0_/D
      45.0  u_key_w1_h1.u_bank0.u_ram/rd_out[89]      -> u_key_w1_h1.s6_half_parity[2]$_SDFF_PP0_/D
      52.5  u_request.s3_result_lookup$_SDFF_PP0_/QN  -> u_key_w0_h1.s4_addr1[1]$_DFFE_PP_/D
      53.7  u_request.s3_addr[14]$_DFF_P_/QN          -> u_key_w1_h1.s4_addr0[6]$_DFFE_PP_/D

The worst path is stage 6 in the easternmost key channel: 240 ps of SRAM clock-to-output with its
derate, 86 ps of bank select, 212 ps of buffered wire down the 15 um channel, and a five-level XOR
tree for the parity of half a key. The next ones are stage 4, the address fan-out from the
repeaters in the middle to the pin registers at the east end.

Floorplan. At 50% utilization a 4:1 core would be 551.9 x 138.0 um, but the macro row needs
30 + 4 x (2 x 33.25 + 15) + 4 x (2 x 16.72 + 15) + 7 x 2 = 563.76 um, so the row sets the width and
the floorplan starts at 48.5%. Every channel is 15.000 um. The channels hold no rows, since rows
under 14 um beside a macro get no tap, so the pin registers sit in the south strip at the
channel mouths, which soft blockages of the channel's width plus 2 um each side, 8 um deep, keep
free of other logic.

Earlier, before the scan flops could be resized, the limit was the bank-select register
``u_key_w1_h1.s5_bank`` with 256 loads into ``s6_match``, at +6.9 ps. Letting the resizer size the
swapped scan flops moved it to the path above.

Not yet seen: the clock tree, and with it real hold at the SRAM pins, which need about 50 ps.
