Hand-off constraints at the typical and fast corners
====================================================

The hand-off constraints of each mode are written at the slow corner, with the reference register of
each port budget named (the integration notes, section Views and constraints). This run reads them at
the typical and fast corners and sets them beside each mode's own constraints read at the same corner,
on the same routed level, with the same libraries and parasitics.

How it was run
--------------

``make handoff-corners`` at commit ac85dc0, on the closure layouts (flow at 54d7245) and the
hand-off files written from them. For each level, mode and corner, the check reads the level with the mode's own constraints in
one session and with the written file in another, and lists the worst slack overall, at the inputs and
at the outputs, for setup and hold, in ps. A line that differs by more than 1 ps is listed as a
difference; the rule fails only when a reading does not run or writes no report, and it did not.
The full listing is ``build/checks/handoff_sdc/corners/summary``; the figures below are taken from it.

Results
-------

Difference is written minus own: a positive difference means the written file is the more optimistic.

========= ======= ====== ==================== ================================ =========================
level     mode    corner worst slack, both    largest difference               most optimistic
                         files (ps)
========= ======= ====== ==================== ================================ =========================
quadrant  func    TT     hold 16.98           +1.10 setup inputs, hold outputs +1.10 setup inputs, hold outputs
quadrant  func    FF     hold 10.35           +1.46 setup inputs, hold outputs +1.46 setup inputs, hold outputs
quadrant  bist    TT     hold 16.98           +1.10 setup inputs, hold outputs +1.10 setup inputs, hold outputs
quadrant  bist    FF     hold 10.35           +1.46 setup inputs, hold outputs +1.46 setup inputs, hold outputs
quadrant  capture TT     hold 16.98           +1.10 setup inputs, hold outputs +1.10 setup inputs, hold outputs
quadrant  capture FF     hold 10.35           +1.46 setup inputs, hold outputs +1.46 setup inputs, hold outputs
quadrant  shift   TT     hold 16.98           +1.10 setup inputs, hold outputs +1.10 setup inputs, hold outputs
quadrant  shift   FF     hold 10.35           +1.46 setup inputs, hold outputs +1.46 setup inputs, hold outputs
lamprey   func    TT     hold 18.09           -8.87 setup outputs              +1.25 setup
lamprey   func    FF     hold 11.29           -3.48 setup outputs              +2.21 setup inputs
lamprey   bist    TT     hold 18.09           -8.87 setup outputs              +1.25 setup
lamprey   bist    FF     hold 11.29           -3.48 setup outputs              +2.21 setup inputs
lamprey   capture TT     hold 18.42           none                             none
lamprey   capture FF     hold 10.09           none                             none
lamprey   shift   TT     hold 18.42           none                             none
lamprey   shift   FF     hold 10.09           none                             none
========= ======= ====== ==================== ================================ =========================

What it shows
-------------

- The worst slack of every mode at both corners, a hold slack, is the same with either file.
- Port slacks differ by up to 8.87 ps (the top's outputs in setup at TT, where the written file is the
  more pessimistic) and are at most 2.21 ps more optimistic with the written file (the top's inputs in
  setup at FF, with 245 ps of slack). The smallest port slack that the written files overstate is the
  partition's hold at its outputs at FF, 42.21 ps with its own constraints and 43.67 ps with the written
  file.
- The top's capture and shift files give the same slacks at every corner: their ports are timed
  against ``scan_clk`` at the pins, with no reference register.
- The differences come from the reference registers: the written files name the register nearest the
  mean clock arrival at the slow corner, and at the faster corners another register lies nearest.

The earlier probe on the layouts before the closure, which put the difference at up to 4.9 ps, was not
kept and is replaced by this run.
