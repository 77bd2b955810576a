First whole sign-off
====================

The whole sign-off command was run at each level on the routed layouts of the flow committed as 5831117,
partition first, in every mode at the slow, typical and fast corners. The layouts are unchanged since: at
the commits named below every stage's input digest still equals the one it was built from. The console
output of the runs that stand, as ``make signoff`` runs them, is kept beside this record
(``signoff_quadrant.log``, ``signoff_lamprey.log``, ``signoff_quadrant_shift.log`` and
``signoff_lamprey_shift.log``, written by the sign-off command with its timing lines left out). The
partition's run wrote into ``build/signoff/quadrant_new``, which was then renamed to
``build/signoff/quadrant``, where the top's run looks for it.

First runs
----------

The first runs read a build folder outside the project (``-D build=``). The partition's run, at commit
5e05c16, passed every check but one::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for quadrant: run once with --record, and commit it

Run again with ``--record`` after the bench's shift run was added (commit 816d0ee), it said SIGNOFF PASS
with 28 checks passed. The top's run, at the same commit, passed 27 checks, left the mutants open and
failed the check of levels::

  OPEN  mutants      1 of 2 items passed, 3954 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  FAIL  levels       0 of 1 items passed, 0 s
          fail quadrant: no run of its own has judged this GDS; see 'signoff help levels'

A run records as its inputs only the files inside the project, so the partition's run had named no GDS,
and the top found no run that had judged the partition's layout. The same run counted each partition
instance at 0 mW in the top's power (23.7 mW, 0.60% drop). Both runs were repeated on the same layouts
placed under the project's ``build/`` folder, which ``make signoff`` uses. The partition's power now
stands in the top's power configuration as the figure of its own recorded run, 33.51 mW functional and
9.12 mW in shift, so that it does not depend on where that run's folder lies.

Runs that stand
---------------

=============================== ========= =============================================================
run                             commit    result
=============================== ========= =============================================================
partition, whole                c615d15   SIGNOFF PASS, 29 checks passed
partition, shift power          c615d15   power 9.12 mW, drop 0.05% (power and ir passed)
top, whole                      eafb515   SIGNOFF OPEN, 28 checks passed, mutants open
top, shift power                eafb515   power 46.5 mW, drop 0.31% (power and ir passed)
=============================== ========= =============================================================

Power and drop rest on the SRAMs' abstract models and the requirements' SRAM estimates, so they are
estimates.

=============================== ================== ==================
figure                          partition          top
=============================== ================== ==================
setup slack, func at SS         +93 ps             +96 ps
hold slack, worst mode at FF    +9 ps              +7.9 ps
power, functional workload      33.5 mW            157.7 mW
static drop, functional         0.22%              0.96%
power, shift workload           9.12 mW            46.5 mW
static drop, shift              0.05%              0.31%
line and branch coverage        98.2%, 97.1%       99.0%, 98.4%
mutants caught, all and control 27 of 30, 19 of 20 25 of 30, 16 of 20
DRC markers judged              0                  0
=============================== ================== ==================

The deck ran on a sample of windows that the command draws (36 of the partition's 121, 141 of 704 of the
top's), so DRC is clean on those windows, not on the whole die. Two more draws at each level, with
``--only drc --seed 2`` and ``--seed 3`` on the same layouts, found no judged marker either. How far
the draws overlap is not known.
