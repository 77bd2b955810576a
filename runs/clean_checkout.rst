Whole sign-off from a clean checkout
====================================

``make signoff`` was started once from a fresh clone of commit 8015187, with an empty ``build/`` and
eight threads, and ran in one go for 10,036 s. At that commit the flow was the one at 5831117 and the
bench the one of the first whole sign-off.

Layouts
-------

Both levels were synthesized, laid out, streamed to GDS and given their views in 6 minutes. The final
DEF and the synthesized netlist of each level were byte for byte those of the build that the first
whole sign-off had judged, so the flow repeats from its committed files at a fixed thread count.

Steps
-----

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
--------------------------

The make target printed ``PASS signoff lamprey`` and ended with ``5 passed, 0 failed``, because it judged
each step by the command's exit status, and the command ends without error on an open item. From commit
9f182b4 on, a whole run counts as passed only on ``SIGNOFF PASS`` and a shift run only with no failed or
open check. The same test applied to this run's logs gives FAIL for ``lamprey`` and PASS for
``quadrant``. The mutant score itself is the subject of the record Closure of both levels.

The runs took longer than alone (the top's whole run 94 minutes against 63), since other layouts and
sign-off runs shared the machine's cores.
