Repair under group row read-backs
=================================

The specification asks that a link-down event clear its leaf from every group within 33,000
cycles while no configuration writes are pending. A group memory's sweep uses only cycles in
which no request accesses that memory (fdb_group_pins grants the sweep only then), and a row
read-back accesses the memory that it names. Read-backs of one group memory in every reserved
slot, with lookups of the same memory in the other 15 cycles, therefore leave that sweep no cycle
at all. Read-backs are not writes, so this is a miss against the specification.

``make repair-readback`` (scripts/repair_readback.sh, tests/repair_readback_tb.sv) shows it on
the RTL in Verilator. Every row of the four group memories holds leaf 0x0a5 as member 0 among
eight live members. 512 keys, each in its h0 bucket of way 0, have type-1 results that name the
groups of memory 12, two keys a group, and lookups of them fill slots 0 to 14 of every 16 cycles. Slot 15 carries a row read-back of a random
row of memory 12 (mode readback), or a status read (mode status). One link-down event for leaf
0x0a5 is accepted after the traffic starts. In mode readback the first status read comes 33,000
cycles after acceptance, and status reads then replace the read-backs. Each result is checked
for its tag, its latency of 11 cycles and, for lookups, a member of the expected group.

Runs repair-readback-1 and repair-readback-2
--------------------------------------------

Run repair-readback-1 (commit 7c06641) had the same 8 keys in every bucket, so its lookups read
only 8 groups of memory 12. Run repair-readback-2 (commit 034e41f) places 512 keys by h0 and
reaches all 256 groups. Which row a request reads does not matter to the sweep, and both runs gave
the same figures. Each ran on a fresh clone with an empty build folder, in 12 s.

Run repair-readback-2::

    repair_readback: event taken at core edge 4181; 38,805 lookups on 256 of 256 groups of memory 12, 2,065 read-backs, 522 status reads
    check repair_readback: FAIL, event not done 33,014 cycles after acceptance (batch active, memory 12 sweep at row 0, sweeps of memories 13, 14, 15 ended, 0 events swept); done 41,190 cycles after acceptance, 8,192 after the read-backs stop; limit 33,000
    repair_status: event taken at core edge 4181; 7,860 lookups on 256 of 256 groups of memory 12, 0 read-backs, 524 status reads
    check repair_status: PASS, done 8,182 cycles after acceptance; limit 33,000
    make: *** [Makefile:301: repair-readback] Error 1

.. list-table::
   :header-rows: 1

   * - Reserved slot
     - Memory 12's sweep at 33,014 cycles
     - Event done after acceptance
   * - status read
     - ended
     - 8,182 cycles
   * - read-back of memory 12
     - row 0
     - 41,190 cycles, 8,192 after the read-backs stop

Once the read-backs stop, the sweep takes 8,192 cycles, two reserved slots a row, as the bound
for a memory free once in 16 cycles gives. The figures are cycle counts of the RTL and rest on no
SRAM timing.

The item stands in signoff/pending as repair_readback, and the README's targets, the
specification's budgets and its repair engine section state it. Meeting it would need an RTL
change, for example a read-back that yields its cycle to a starved sweep and says so in its
result, with a new layout and sign-off of both revisions. That was not attempted.

The check was seen to fail on a bad input as well. With ``FLOW_HOME=/nonexistent`` it printed
``check repair_bench: FAIL, no SRAM models under $FLOW_HOME`` and exited 1, and the bench run
with an unknown mode printed ``check repair_bench: FAIL, mode bogus: bench error: ...``. Faults of
the bench go under repair_bench, which is never pending, so that they cannot count as the open
item.
