Runs
====

One row for each run that reached a stage and decided something; the record column names the run record by its title. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates and 30 ps setup uncertainty, with ideal clocks before the clock tree and
propagated clocks on extracted parasitics after routing, where hold is the worst of every mode at SS, TT
and FF. Overflow and DRC counts come from global and detailed routing, so they are empty before routing.
Area is the standard-cell area of the level without macros, after the stage. Each run names the commit it
was made from. An empty field was not recorded. Run 5 judged the layouts of run 4 with the whole sign-off
command. Run 6 is ``make signoff`` from a fresh clone, which rebuilt the layouts of run 4 byte for byte
and judged them again. Run 7 judged the closure layouts, built by the flow with the phase-0 clock tree,
the ECO stage and the layout tool's noise cure switched off. Run 8 is ``make signoff`` from a fresh clone
of the closure's commit; it rebuilt run 7's layouts and failed only the top's record check, whose figures
were committed later. Run 9 is the release run, ``make signoff RELEASE=1`` from a fresh clone of the
release commit; it rebuilt run 7's layouts again and signed off both levels at the release bars. Run 10 is release 1.1's ECO on
release 1.0's final top, judged by sign-off groups. Run 11 is the ECO's whole sign-off that recorded its
figures; it failed only the levels check, since the partition's run beside it had not finished when it
started. Run 12 is ``make signoff RELEASE=1`` from a fresh clone of c9aacb2, which signed off both levels
of release 1.0 and failed the ECO's run in one fault, whose command rebuilt the top in sign-off's partial
copy. Run 13 is the release 1.1 run from a fresh clone of aea6ba8. Run 14 is the compact derivative's first layout, on a strip of 54 um,
with the flow's own slacks. Run 15 is the derivative's whole sign-off on its final outline, which recorded its figures and failed one
fault's command. Run 16 is the release 1.2 run from a fresh clone of 3704645. Run 17 is the 1.1 GHz
grade's first layouts of ``quadrant_1100`` (q-1100) and ``lamprey_1100`` (l-1100) at 0.909 ns with release 1.2's RTL, with the flow's own slacks, and run 18 the grade's
whole sign-off of both levels with the grade's RTL patch, which recorded their figures. Run 19 is the
release 1.3 run from a fresh clone of 18c48bb. Run 20 is the spare levels' final layouts
``quadrant_spare`` (q-spare) and ``lamprey_spare`` (l-spare), with the flow's own slacks, and run 21 their
whole sign-off outside a release, which recorded their figures. Run 22 is the spare levels laid out
again with the mends, with the flow's own slacks, and run 23 their whole sign-off, which recorded their
figures. Run 24 is the release 1.4 run from a fresh clone of 9973cc8. Run 25 is the whole sign-off of release 1.5's top ``lamprey_reopen`` (l-reopen), the
metal-only change of release 1.4's top, which recorded its figures. Run 26 is ``make signoff-reopen
RELEASE=1`` from a fresh clone of bcc1081, release 1.5's run. Run 4's slacks come from the flow's own report, which put the top's setup 11 ps and
its hold 2 ps below sign-off's.

=== ========== ======== ================ ======== ======== ====== ======== ===== ============ ======================================
run level      commit   stage reached    WNS (ps) TNS (ps) hold   overflow DRC   area (um2)   record
=== ========== ======== ================ ======== ======== ====== ======== ===== ============ ======================================
1   quadrant   7490bc6  synthesis                                                2,263        First synthesis
1   lamprey    7490bc6  synthesis                                                2,578        First synthesis
2   quadrant   58df471  placement        \+80     0                              2,677        First placement
2   lamprey    58df471  placement        -3,121   -301,520                                    First placement
3   lamprey    7490bc6  placement        \+82     0                              3,307        First placement
3   quadrant   7490bc6  placement        \+69     0                              2,677        First placement
4   quadrant   5831117  route, GDS       \+93     0        \+9    0        0     2,749        First route
4   lamprey    5831117  route, GDS       \+85     0        \+6    0        0     3,764        First route
5   quadrant   c615d15  whole sign-off   \+93     0        \+9    0        0                  First whole sign-off
5   lamprey    eafb515  whole sign-off   \+96     0        \+7.9  0        0                  First whole sign-off
6   quadrant   8015187  clean checkout   \+93     0        \+9    0        0     2,749        Whole sign-off from a clean checkout
6   lamprey    8015187  clean checkout   \+96     0        \+7.9  0        0     3,800        Whole sign-off from a clean checkout
7   quadrant   b998197  whole sign-off   \+93     0        \+10   0        0     2,749        Closure of both levels
7   lamprey    b998197  whole sign-off   \+47     0        \+9.3  0        0     3,318        Closure of both levels
8   quadrant   b998197  clean checkout   \+93     0        \+10   0        0     2,749        Whole sign-off from a clean checkout
8   lamprey    b998197  clean checkout   \+47     0        \+9.3  0        0     3,318        Whole sign-off from a clean checkout
9   quadrant   690df24  release          \+93     0        \+10   0        0     2,749        Release 1.0
9   lamprey    690df24  release          \+47     0        \+9.3  0        0     3,318        Release 1.0
10  lamprey    7c33d5f  ECO, routed      \+65     0        \+9.5  0        0                  Release 1.1 ECO: drop count clear
11  lamprey    59fbb26  ECO sign-off     \+65     0        \+9.5  0        0     3,346        Release 1.1 ECO: drop count clear
12  quadrant   c9aacb2  release          \+93     0        \+10   0        0     2,749        Release 1.1
12  lamprey    c9aacb2  release          \+47     0        \+9.3  0        0     3,318        Release 1.1
12  lamprey    c9aacb2  ECO release      \+65     0        \+9.5  0        0     3,346        Release 1.1
13  quadrant   aea6ba8  release          \+93     0        \+10   0        0     2,749        Release 1.1
13  lamprey    aea6ba8  release          \+47     0        \+9.3  0        0     3,318        Release 1.1
13  lamprey    aea6ba8  ECO release      \+65     0        \+9.5  0        0     3,346        Release 1.1
14  compact    ad6b26c  route, GDS       \+63     0        \+11   113      0     3,483        Release 1.2: compact top
15  compact    d21caec  whole sign-off   \+46     0        \+8.4  4        0     3,392        Release 1.2: compact top
16  quadrant   3704645  release          \+93     0        \+10   0        0     2,749        Release 1.2
16  lamprey    3704645  release          \+47     0        \+9.3  0        0     3,318        Release 1.2
16  lamprey    3704645  ECO release      \+65     0        \+9.5  0        0     3,346        Release 1.2
16  compact    3704645  release          \+46     0        \+8.4  4        0     3,392        Release 1.2
17  q-1100     30ebd84  route, GDS       \+62     0        \+11   58       0                  Release 1.3: 1.1 GHz grade
17  l-1100     30ebd84  route, GDS       \+15     0        \+11            0                  Release 1.3: 1.1 GHz grade
18  q-1100     bccb717  whole sign-off   \+70     0        \+10   58       0     2,790        Release 1.3: 1.1 GHz grade
18  l-1100     bccb717  whole sign-off   \+30     0        \+9.6  5        0     3,459        Release 1.3: 1.1 GHz grade
19  quadrant   18c48bb  release          \+93     0        \+10   0        0     2,749        Release 1.3
19  lamprey    18c48bb  release          \+47     0        \+9.3  0        0     3,318        Release 1.3
19  lamprey    18c48bb  ECO release      \+65     0        \+9.5  0        0     3,346        Release 1.3
19  compact    18c48bb  release          \+46     0        \+8.4  4        0     3,392        Release 1.3
19  q-1100     18c48bb  release          \+70     0        \+10   58       0     2,790        Release 1.3
19  l-1100     18c48bb  release          \+30     0        \+9.6  5        0     3,459        Release 1.3
20  q-spare    c3849f0  route, GDS       \+44     0        \+11            0                  Release 1.4: spare base
20  l-spare    c3849f0  route, GDS       \+67     0        \+11            0                  Release 1.4: spare base
21  q-spare    c3849f0  whole sign-off   \+49     0        \+5.2           0     2,793        Release 1.4: spare base
21  l-spare    c3849f0  whole sign-off   \+78     0        \+9.2           0     3,420        Release 1.4: spare base
22  q-spare    aa53670  route, GDS       \+55     0        \+11            0                  Release 1.4: mends
22  l-spare    aa53670  route, GDS       \+60     0        \+11            0                  Release 1.4: mends
23  q-spare    aa53670  whole sign-off   \+58     0        \+12            0     2,822        Release 1.4: mends
23  l-spare    aa53670  whole sign-off   \+29     0        \+8.7           0     3,457        Release 1.4: mends
24  quadrant   9973cc8  release          \+93     0        \+10   0        0     2,749        Release 1.4
24  lamprey    9973cc8  release          \+47     0        \+9.3  0        0     3,318        Release 1.4
24  lamprey    9973cc8  ECO release      \+65     0        \+9.5  0        0     3,346        Release 1.4
24  compact    9973cc8  release          \+46     0        \+8.4  4        0     3,392        Release 1.4
24  q-1100     9973cc8  release          \+70     0        \+10   58       0     2,790        Release 1.4
24  l-1100     9973cc8  release          \+30     0        \+9.6  5        0     3,459        Release 1.4
24  q-spare    9973cc8  release          \+58     0        \+12            0     2,822        Release 1.4
24  l-spare    9973cc8  release          \+29     0        \+8.7           0     3,457        Release 1.4
25  l-reopen   caee884  whole sign-off   \+29     0        \+7.3  0        0     3,457        Release 1.5: lane reopening
26  q-spare    bcc1081  release          \+58     0        \+12           0     2,822        Release 1.5: lane reopening
26  l-reopen   bcc1081  release          \+29     0        \+7.3  0        0     3,457        Release 1.5: lane reopening
=== ========== ======== ================ ======== ======== ====== ======== ===== ============ ======================================
