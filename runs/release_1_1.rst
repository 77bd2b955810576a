Release 1.1
===========

Release 1.1 is commit aea6ba8. It adds the drop count clear to release 1.0 as an ECO on release 1.0's
final top (the run record Release 1.1 ECO: drop count clear). Release 1.0's RTL, flow and constraints are
unchanged in it, and ``make signoff`` rebuilds release 1.0 at both levels before it builds the ECO.

How it was run
--------------

The release run is ``make signoff RELEASE=1`` from a fresh clone of aea6ba8, placed inside the project's
folder so that sign-off's lock check compares the locked files, with an empty ``build/`` (a plain folder
in the clone) and an empty HOME, at eight threads. It ran in one go for 4,379 s on 22 December 2026, with
no other run beside it. It rebuilt both levels of release 1.0 and the ECO, then ran, in three phases:
the partition's whole sign-off at the release bars, its shift power run and the own checks on release
1.0's top; the same two at the top and the own checks on the ECO's layout; the ECO configuration's whole
sign-off at the release bars and its shift power run.

========================== ========= ==================================================================================
step                       seconds   result
========================== ========= ==================================================================================
layouts and ECO            250       both levels and the ECO synthesized, laid out, filled, streamed to GDS, with their views
quadrant                   834       SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_shift             120       power and ir passed
own checks, release 1.0    488       4 of 4 passed: scan shift, BIST netlist simulation, flat timing, level figures
lamprey                    1,597     SIGNOFF PASS lamprey: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_shift              369       power and ir passed
own checks, ECO            559       5 of 5 passed: the same four on the ECO's layout and the four-state reset check
lamprey_drop_clear         1,703     SIGNOFF PASS lamprey-drop-clear: 32 passed; not applicable: antenna, rebuilt
lamprey_drop_clear_shift   383       power and ir passed
========================== ========= ==================================================================================

The console output of each sign-off step is kept in ``runs/release_1_1/``, one file for each step.

Layouts
-------

The final DEFs and netlists of both levels of release 1.0 are byte for byte those of the release 1.0
run (SHA-256 of the top's final DEF begins b08ba982, the partition's 3ab0509d, the top's final netlist
ad4cae73), so release 1.0 still rebuilds unchanged. The ECO's final DEF is the one that its run record
describes (it begins bfff9bfc).

Verdicts and figures
--------------------

All three whole runs were made with ``--release``, at which nothing may be open and the faults that need
a full layout are planted too. Both tops found the partition's release run under its name, and their
``levels`` checks passed on it. The ECO's record check compared its figures with those recorded from its
whole run at 59fbb26.

=============================================== ================== ================== ==================
figure                                          quadrant           lamprey (1.0)      ECO (1.1)
=============================================== ================== ================== ==================
verdict                                         SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
checks passed, not applicable                   30, 4              31, 3              32, 2
worst setup slack, every mode and corner        +93.2 ps           +46.5 ps           +65.1 ps
worst hold slack, every mode and corner         +10.06 ps          +9.32 ps           +9.46 ps
power in the burst (estimate)                   33.51 mW           157.81 mW          157.84 mW
static IR drop at that power (estimate)         0.22%              0.96% (6.75 mV)    0.96% (6.75 mV)
power in shift (estimate)                       9.12 mW            45.96 mW           46.05 mW
static IR drop in shift (estimate)              0.05%              0.27% (1.86 mV)    0.27% (1.86 mV)
line and branch coverage                        98.2%, 97.1%       99.7%, 99.4%       99.7%, 99.4%
mutants caught, all and control logic           27 of 30, 19 of 20 28 of 30, 16 of 20 28 of 30, 16 of 20
synthesized and placed cells                    15,831, 18,335     15,423, 19,501     15,531, 19,707
clock skew, sign-off's figure                   11.7 ps            14.1 ps            14.3 ps
port skew, sign-off's figure                    5.6 ps             7.1 ps             7.3 ps
DRC violations on the sampled windows           0 of 36 windows    0 of 141 windows   0 of 141 windows
faults planted and caught                       6 of 6             7 of 7             6 of 6
record check against the recorded figures       17 of 17           20 of 20           20 of 20
=============================================== ================== ================== ==================

The ECO's goals passed, 12 of 12: setup at SS and hold at FF in each of the four modes no worse than
release 1.0's (+46.5 and +9.3 ps), cells added 644 (at most 703) and nets rerouted 1,408 (at most 1,598).
Its frozen check passed: ports, pins, pin order, outline and placement of release 1.0's final top
unchanged, except the 438 cells that the ECO removes. The power and drop figures count each SRAM at its
Liberty power plus the requirements' estimate, and every slack of a path that ends at an SRAM uses the
SRAMs' typical-only timing view, so those figures are estimates. The drop is the same before and after
the ECO to the microvolt that the report gives, since its worst point lies by the SRAMs.

Faults of the ECO
-----------------

======================================= ========================== ======================================================
fault                                   command                    message
======================================= ========================== ======================================================
``stream_valid_without_reset``          four-state reset check     XCHECK stream control is unknown
``eco_register_unknown``                cone extraction            matches no register of the new netlist
``eco_scan_heads_crossed``              scan shift simulation      FAIL shift top chain 0
``eco_memory_test_fail_flag_tied_low``  BIST netlist simulation    FAIL stuck bit
``eco_lane_hold_buffers_lost``          flat timing                FAIL flat hold func FF
``eco_channel_widened``                 level figures              FAIL channel north
======================================= ========================== ======================================================

Each ran on the ECO's layout or its patched RTL, passed without the fault and failed with the message.
The last four need a full layout and are planted only at a release.

An earlier release run
----------------------

The first ``make signoff RELEASE=1``, from a fresh clone of c9aacb2 (4,396 s), signed off the partition
and release 1.0's top, passed both tops' shift runs and all own checks, and failed the ECO's whole run in
one check: the fault ``eco_register_unknown`` was not judged, because its command failed on the clean
copy. That copy of the project held only the built files under 1 MB and the fault's listed needs, since
the build was over 3 GB, so make rebuilt release 1.0's top from synthesis to reach the final database
that the cone extraction reads, and that partial rebuild stopped in global routing at a worst setup slack of -460.2 ps, beyond
the stage's floor of -20 ps. The ECO's whole run at 59fbb26 had passed the same fault, since its build was a
link, which sign-off copied whole. Commit aea6ba8 runs the command with the top's final database taken
as built (``make -o``); in a copy with the same files as sign-off's the clean command then built
nothing, and with the fault it printed the message. The rest of that run's figures are those of this
one.

What was not checked, or only in part
-------------------------------------

The ECO run's notes, in short, besides those of release 1.0 (the run record Release 1.0):

- Not applicable: ``antenna`` (the kit has no antenna rules) and ``rebuilt`` (no committed view is
  compared with a rebuilt one). ``frozen`` applies here and passed.
- DRC ran on 141 of the top's 704 windows; 223,426 markers in rules that stock blocks break too are not
  judged.
- Equivalence proved the ECO layout against the patched RTL's netlist with ``scan_en`` at 0 and the
  scan outputs left out, which the scan shift simulation through the new chains covers.
- The new crossing of the clear's request and acknowledge is found by structure and listed with its
  scheme and reason; sign-off does not verify the four-phase protocol, which the bench's clear tests do.
- The six mutants that survive in the ECO are those of release 1.0's top under other numbers: 15 and
  28 over all modules (the bank arbiter's scrub slot, a partition gated on the wrong phase in test mode), and 95,
  101, 102 and 110 in control logic (write-buffer probe, scrub hit tracking, BIST start without reset).
  The run record Closure of both levels, section Mutants of the top, gives the reason for each.
- No DRC draw beyond the whole run's sample, and no hand-off constraint reading at the typical and fast
  corners, was made on the ECO layout.

Nothing failed in this run, and ``signoff/pending`` is empty at aea6ba8.
