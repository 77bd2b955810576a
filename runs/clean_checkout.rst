Whole sign-off from a clean checkout
====================================

``make signoff`` has run twice from a fresh clone, each time in one go: at commit 8015187 before the
closure, and at commit b998197 on the closure's flow and bench.

First run, at 8015187
---------------------

``make signoff`` was started from a fresh clone of commit 8015187, with an empty ``build/`` and
eight threads, and ran in one go for 10,036 s. At that commit the flow was the one at 5831117 and the
bench the one of the first whole sign-off.

Layouts
~~~~~~~

Both levels were synthesized, laid out, streamed to GDS and given their views in 6 minutes. The final
DEF and the synthesized netlist of each level were byte for byte those of the build that the first
whole sign-off had judged, so the flow repeats from its committed files at a fixed thread count.

Steps
~~~~~

================= ======== ================================================================================
step              seconds  result
================= ======== ================================================================================
quadrant          1,119    SIGNOFF PASS quadrant: 28 passed
quadrant_shift    280      power and ir passed
lamprey           5,656    SIGNOFF OPEN lamprey: 28 passed; open: mutants
lamprey_shift     1,497    power and ir passed
own checks        1,120    scan shift simulation, BIST netlist simulation, flat timing and level figures
                           passed
================= ======== ================================================================================

The lock check was not applicable there, because a clone outside the project's folder has no locked
files beside it. The top's run stayed open on its mutant score, 25 of 30 against a bar of 26, as in the
first whole sign-off, since the bench of that commit was the same.

Failures and what followed
~~~~~~~~~~~~~~~~~~~~~~~~~~

The make target printed ``PASS signoff lamprey`` and ended with ``5 passed, 0 failed``, because it judged
each step by the command's exit status, and the command ends without error on an open item. From commit
9f182b4 on, a whole run counts as passed only on ``SIGNOFF PASS`` and a shift run only with no failed or
open check. The same test applied to this run's logs gives FAIL for ``lamprey`` and PASS for
``quadrant``. The mutant score itself is the subject of the record Closure of both levels.

The runs took longer than alone (the top's whole run 94 minutes against 63), since other layouts and
sign-off runs shared the machine's cores.

Second run, at b998197
----------------------

The second run started from a fresh clone of commit b998197 with an empty ``build/`` and ran for 5,436 s.
Both levels were laid out in 6 minutes. The final DEF of each level was byte for byte that of the build
which the closure runs judged. The GDS files had the same size and differed only in the dates that their
library and structure headers carry, which a scan of every GDS record showed.

================= ======== ================================================================================
step              seconds  result
================= ======== ================================================================================
quadrant          942      SIGNOFF PASS quadrant: 29 passed
quadrant_shift    233      power and ir passed
lamprey           2,251    SIGNOFF FAIL lamprey: 29 passed; failed: record
lamprey_shift     621      power and ir passed
own checks        1,014    scan shift simulation, BIST netlist simulation, flat timing and level figures
                           passed
================= ======== ================================================================================

``make signoff`` ended with ``4 passed, 1 failed`` and an error, as it should with a failed step. The
top's one failure was the record check::

  FAIL  record       17 of 20 items passed, 0 s
          fail cell_area_um2: 3318.2, recorded as 3800 (within 76)
          fail excepted_endpoints: 5496, recorded as 5736 (within 0.02)
          fail setup_slack_ns: 0.046513, recorded as 0.096259 (within 0.02)

At b998197 the run record still held the top's figures of the first whole sign-off. The closure's
recorded top run wrote the new ones, and they were committed at f8ac031, after the commit that was
cloned. The figures that the clean run found equal the recorded ones exactly (3,318.2 um2, 5,496 and
+46.5 ps), so from f8ac031 on the same run would pass that check. The release run at 690df24 did pass
it (the run record Release 1.0).
