Repair under group row read-backs
=================================

The specification asks that a link-down event clear its leaf from every group within 33,000
cycles while no configuration writes are pending. A group memory's sweep uses only cycles in
which no request accesses that memory (fdb_group_pins grants the sweep only then), and a row
read-back accesses the memory that it names. With lookups of one group memory in the 15 cycles
between reserved slots, every read-back of that memory in a reserved slot takes a cycle from its
sweep, and read-backs in every slot leave the sweep no cycle at all. Read-backs are not writes, so
this is a miss against the specification.

``make repair-readback`` (scripts/repair_readback.sh, tests/repair_readback_tb.sv) shows it on
the RTL in Verilator. 512 keys, each in its h0 bucket of way 0, have type-1 results that name the
groups of memory 12, two keys a group, and lookups of them fill slots 0 to 14 of every 16 cycles.
Each result is checked for its tag, its latency of 11 cycles and, for lookups, a member of the
expected group. The modes differ in slot 15 and in the events:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slot 15
     - Events
   * - readback
     - a row read-back of a random row of memory 12, and status reads from 33,000 cycles after
       the acceptance on
     - one, leaf 0x0a5, member 0 of every group row among eight live members
   * - readback2, readback3, readback4
     - a row read-back of a random row of memory 12 in one slot in 2, 3 or 4, and a status read in
       the others
     - eight, leafs 0x0c0 to 0x0c7, which every group row holds as its eight live members (count
       1 to 8). The first is sent once traffic runs, and the other seven back to back once a
       status read shows its batch of one active
   * - status
     - a status read
     - one, as in readback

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

Run repair-readback-3
---------------------

Runs 1 and 2 showed the miss only with read-backs in every reserved slot, and the listing said no
more. The limit is also missed when read-backs take a part of the slots, since each read-back of
memory 12 takes one of its sweep's free cycles. A sweep in which every row changes needs 512 free
cycles, so with read-backs in a share f of the reserved slots it takes about 8,192 / (1 - f)
cycles, and the last of three batches ends after about three such sweeps. Modes readback2 to
readback4 were added for this case, and the listing (signoff/pending, the README, the
specification's repair engine and budgets, the interface's bound and the integration notes) now
gives the condition. Run repair-readback-3 (commit bd32d80) ran on a fresh clone with an empty
build folder, in 15 s in all::

    check repair_readback: FAIL, read-backs of memory 12 in 1 of 2 reserved slots, batches of 1, 4, 3: the event for leaf 0c5 done 49,097 cycles after acceptance, the longest of 8; limit 33,000
    check repair_readback: FAIL, read-backs of memory 12 in 1 of 3 reserved slots, batches of 1, 4, 3: the event for leaf 0c5 done 36,810 cycles after acceptance, the longest of 8; limit 33,000
    repair_readback: leaf 0c0 taken at core edge 4181, done at edge 15099, 10,918 cycles
    repair_readback: leaf 0c1 taken at core edge 4201, done at edge 26011, 21,810 cycles
    repair_readback: leaf 0c5 taken at core edge 4210, done at edge 36939, 32,729 cycles
    check repair_readback: PASS, read-backs of memory 12 in 1 of 4 reserved slots, batches of 1, 4, 3: the event for leaf 0c5 done 32,729 cycles after acceptance, the longest of 8; limit 33,000
    repair_readback: 5 modes, 3 failed, 15 s

.. list-table::
   :header-rows: 1

   * - Read-backs of memory 12
     - First batch ends
     - Longest event
     - 3 x 8,192 / (1 - f)
     - Limit
   * - 1 of 4 reserved slots
     - 10,918 cycles
     - 32,729 cycles
     - 32,768
     - met, by 271 cycles
   * - 1 of 3
     - 12,278
     - 36,810
     - 36,864
     - missed
   * - 1 of 2
     - 16,358
     - 49,097
     - 49,152
     - missed
   * - every slot (mode readback)
     - not done after 33,014
     - 41,190, 8,192 after the read-backs stop
     -
     - missed

The limit is crossed at f = 1 - 3 x 8,192 / 33,000, about 0.255. Modes readback and status gave
the same lines as in run repair-readback-2. Only slot shares of 1 in 2, 3 and 4, with read-backs
at even spacing, were run, on the delivered RTL with SLOTS = 8. Read-backs bunched into the
cycles after an event would miss the limit at a lower long-run share, and no run shows that case.
The sweep does not depend on SLOTS, but no run was made with SLOTS = 4.

Meeting the limit would need an RTL change, for example a read-back that yields its cycle to a
starved sweep and says so in its result, with a new layout and sign-off of both revisions. That
was not attempted, because a rebuild from an empty build folder takes about 6 h 10 min to both
verdicts (run release-1.1).

The check was seen to fail on a bad input as well. With ``FLOW_HOME=/nonexistent`` it printed
``check repair_bench: FAIL, no SRAM models under $FLOW_HOME`` and exited 1, and the bench run
with an unknown mode printed ``check repair_bench: FAIL, mode bogus: bench error: ...``. Faults of
the bench go under repair_bench, which is never pending, so that they cannot count as the open
item.

The checks that modes readback2 to readback4 added were seen to fail on two damaged copies of the
bench (run by hand in a scratch folder, not committed). With the late-leaf check looking for the
wrong leaf it printed ``check repair_bench: FAIL, mode readback2: a leaf still chosen by 4004
lookups after its event was done``, and with the read-back check allowing no cleared live bit it
printed ``check repair_bench: FAIL, mode readback2: bench error: request 1301 sampled at edge
4907: read-back of row 9 gave 0000027f0c00c70c60c50c40c30c20c1 (1 in all)``.
