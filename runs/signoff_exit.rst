Exit status of make signoff
===========================

``make signoff`` runs every part of A0's sign-off and then judges the own checks against
signoff/pending. Its recipe ended with a grep of the verdict line, which succeeds whenever the log
holds a verdict, so the target exited 0 even when a part failed or the command said SIGNOFF FAIL.
A script that calls ``make signoff`` could not trust its status.

Each part now writes a log of its own. A part that fails counts as open only when every own
check that it failed (a ``check NAME: FAIL`` line) has a row in signoff/pending and the part
printed no ``Error`` line. Any other failed part, or a command log without SIGNOFF PASS or OPEN,
makes the target exit non-zero. The recipe also creates the logs folder before the parts write to
it, which the old one did not.

Run signoff-exit-1
------------------

Both halves ran on a fresh clone with an empty build folder, with ``make -o finish -o views
signoff`` so that the parts ran at once on a build that has no layout. Every part but the
four-state run and the repair check must then fail. The first half ran at commit b69edc6, before
the change, and the second at commit 7c06641, after it.

Before, at b69edc6::

    tee: build/cordoba_fdb/logs/signoff_parts.log: No such file or directory
    scan_shift: FAIL, chain file build/cordoba_fdb/chains.txt missing
    ...
    SIGNOFF FAIL cordoba_fdb (not signed off): 4 passed; failed: gatesim, size, equiv, ...
    signoff: own checks open: none
    signoff: parts that failed: signoff-scan-shift xcheck signoff-design signoff-clock signoff-run
    SIGNOFF FAIL cordoba_fdb (not signed off): 4 passed; failed: gatesim, size, equiv, ...
    make signoff exit 0 after 113 s

The four-state run passed, but the missing logs folder made its ``tee`` fail, so it was listed as
failed as well.

After, at 7c06641::

    scan_shift: FAIL, chain file build/cordoba_fdb/chains.txt missing
    xcheck: PASS
    check repair_readback: FAIL, event not done 33,014 cycles after acceptance (...)
    SIGNOFF FAIL cordoba_fdb (not signed off): 4 passed; failed: gatesim, size, equiv, ...
    signoff: own checks open: repair_readback
    signoff: parts that failed: signoff-scan-shift signoff-design signoff-clock signoff-run
    SIGNOFF FAIL cordoba_fdb (not signed off): 4 passed; failed: gatesim, size, equiv, ...
    make: *** [Makefile:253: signoff] Error 1
    make signoff exit 2 after 138 s

The repair check failed only on repair_readback, which is pending, so its part counts as open.

An own check that fails without a pending row was tried at commit 14258f7 with the clock part
alone (``SIGNOFF_PARTS=signoff-clock``), on a build folder whose final clock reports are copies of
tests/cases/clock_report_input_early.txt::

    signoff: own check clock_input_lead failed and is not pending
    signoff: own check clock_port_skew failed and is not pending
    signoff: own checks open: clock_insertion
    signoff: parts that failed: signoff-clock
    signoff: no verdict
    make: *** [Makefile:262: signoff] Error 1

The target was not run on a real final database in this form, so its exit 0 on SIGNOFF PASS with
only pending own checks has not been seen yet. The next full ``make signoff`` shows it.

Other targets
-------------

The other targets' recipes were read for the same fault. ``make views-timing`` printed the flat
slack of the views but passed whatever it was. scripts/views_timing.tcl now marks a negative
slack FAIL and exits non-zero. ``make views-timing-case`` runs it on a two-flop netlist at a 20 ps
clock (tests/cases/views_timing)::

    views timing ss setup -99.0 ps, FAIL
    views timing ss hold -11.0 ps, FAIL
    views timing case: exit 1

The same netlist at 1,000 ps with 50 ps of input delay gave +881.0 and +34.0 ps and exit 0. The
script has not been run on the views of a real build since the change. ``make report-place``,
``hold-cells``, ``channel-usage`` and ``feed-points`` print figures that are not judged against a
limit. The other targets already fail with their parts.

With the read-back modes of run repair-readback-3, the repair part prints three FAIL lines, all
under repair_readback, and still counts as open. At commit 1a2d329, ``make -o finish -o views
signoff SIGNOFF_PARTS=signoff-repair`` printed::

    make[1]: *** [Makefile:301: signoff-repair] Error 1
    signoff: own checks open: repair_readback
    signoff: parts that failed: none
    signoff: no verdict
    make: *** [Makefile:262: signoff] Error 1

It exited 2 because no part gave the command's verdict. Exit 0 on a real final database, with only
pending own checks failing, has not been seen yet. Run release-1.1-rebuild was meant to show it
and stopped before its final database (runs/release.rst, Rebuild after release 1.1).
