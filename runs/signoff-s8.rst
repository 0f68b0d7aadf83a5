==================================================================
signoff-s8 : both revisions with the clock gate edge check
==================================================================

1 Run
=====

A clean clone of commit 8540d74 ran ``make signoff SIGNOFF_ARGS=--record``
on 15 cores in 1 hour 18 minutes and ended with exit 0. The commit adds
the clock gate edge check as an extra bench of both sign-off
configurations (runs/mutants-3.rst) and sets the tree builder's skew limit
through the router's hook (runs/clock-1.rst). Neither changes the design:
the A0 and A1 DEFs equal those of runs signoff-s6 and signoff-s7 byte for
byte, and the recorded figures equal ``runs/signoff.csv``, which the run
left unchanged. The report's check lines are kept in
``runs/signoff-s8-report.txt``.

2 Verdicts
==========

The last lines of the two reports are given below.

::

    SIGNOFF PASS mapcache: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS mapcache_a1: 29 passed; not applicable: lock, rebuilt,
    levels, faults, record

The lock check has nothing to compare in a clone outside the project's
folder; ``signoff lock`` passes in the project itself.

3 Figures
=========

The figures of both levels equal those of run signoff-s6
(runs/signoff-s6.rst, section 3), except for the mutant check, whose
results are given in the table below.

==============================  ======================  ======================
Figure                          A0                      A1
==============================  ======================  ======================
Mutants, all (30)               29 caught (96.7%)       29 caught (96.7%)
Mutants, control logic (20)     20 caught (100%)        20 caught (100%)
By the design's bench alone     93.3%, 100%             93.3%, 100%
Survivors                       18                      18
Coverage, lines and branches    100%, 99.49%            100%, 99.49%
==============================  ======================  ======================

Survivor 5 was caught by the extra bench in ``test=replay,review3`` on
both levels. Survivor 18 is proved harmless in functional mode
(runs/mutants-3.rst, section 4), and stays a survivor of the draw.

4 Own checks
============

Every own check passed, with the figures of run signoff-s6: the victim
loop at 1.601 ns in A0 (at least 1.5 ns) and 0.478 ns in A1, the empty
XOR of diff, poly, licon1 and li1, the ECO cell count (change 1 25 cells,
change 2 6 cells and one tie-off, 1,569 spare cells free), scan shift,
four-state reset and kept nets on both levels, the A1 bench on the A1
netlist, 375 nets across the entry row, and the hand-off views of both
revisions (18 checks each). The copies that each check must fail on
failed.

5 Not checked
=============

DRC and LVS take the SRAM macros as the kit's black boxes, DRC does not
check metal density, and SRAM timing rests on typical-corner views. No
``--release`` run was made on this build, and the extra bench does not
count at a release.
