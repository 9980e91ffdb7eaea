First synthesis and the SLOTS setting
=====================================

Run ``synth-a0`` (ORFS synthesis with flow/config.mk at the SS corner, SLOTS = 8) and run
``synth-slots4`` (the same with ``VERILOG_TOP_PARAMS="SLOTS 4"``), both on the RTL of commit
68f4b65. Counts are from Yosys's statistics in the ORFS synthesis report.

.. list-table::
   :header-rows: 1

   * - Setting
     - All cells
     - Buffers and ties
     - Macros
     - Logic cells
     - Flops and clock gates
     - Area (um2, cells and macros)
   * - SLOTS = 8
     - 30,257
     - 2,529
     - 16
     - 27,712
     - 7,741
     - 37,513.7
   * - SLOTS = 4
     - 30,270
     - 2,499
     - 16
     - 27,755
     - 7,760
     - 37,523.3

Both settings land near 27,700 logic cells, 40% under the planned 46,000. SLOTS hardly moves the
count, because SLOTS = 4 still reads all four key memories of a way and masks one half, so it
saves no compare and adds the half select. The 43-cell difference is inside the noise of
synthesis, so SLOTS stays at 8, which also keeps the eight-slot buckets that fill a cuckoo table
more fully before an insertion fails. The planned size is corrected to about 28,000 logic cells
in the specification. The design was neither padded nor cut.

The largest shares are the 7,701 flops (mainly the per-channel write data and read-back rows, the
pipeline's row data and the group pin registers), the CRC-32 of the 296-bit flow fields, the
sixteen 63-bit compares and the read-back selects.
