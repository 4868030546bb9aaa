.. ============================================================================
.. r22_ci_own_checks.rst : continuous integration time, own checks side by side
.. ============================================================================

==========================================================================
R22 Continuous integration: own checks side by side
==========================================================================

1. Cause
========

``.ci/run`` on a clean clone of commit 9047901 (interface datasheet 3.8
gives a count read's age as seven ``pclk`` cycles; the design is release
1.7's) passed with an empty home folder and the machine otherwise idle, in
2,015 s. That is over the 30 minutes that continuous integration aims at.
The own checks ran one make call after another for 662 s, and the top's
function sign-off, at two jobs beside synthesis and layout, ended at
1,788 s, its mutants taking 1,589 s::

    === layout results (1116 s)
    === own checks (1226 s)
    === sign-off function (1888 s)
    === done (2015 s)
    PASS  mutants      2 of 2 items passed, 1589 s

2. Fix
======

The own checks read finished layouts and write folders of their own, so
commit 897dd3c runs them in three groups side by side: simulation (reset
from unknown, scan shift), layout (scan capture, TopMetal2 spacing, gating
proof, spare cells) and timing (floorplan rules, flat timing, hand-off
constraints). In each group a check runs before its planted faults, as
before. The hand-off constraints are written first and alone, since that
target checks the kit copy and the synthesis stamps that the groups read.
A group stops at its first failed make call, and the run then fails. The
top's function sign-off gets four jobs instead of two.

Run alone on the build of the first run, the new section took 344 s and
printed the same PASS and FAIL lines, with the same 21 planted faults
caught.

3. Result
=========

The run on a clean clone of commit 897dd3c, with an empty home folder and
the machine otherwise idle, passed in 1,391 s. The machine ran faster
during it than during the first run (``make check`` 129 s against 195 s,
layout 542 s against 708 s), so part of the gain is the machine's.

Table 1 gives the phases of both runs.

=============================  ============  ============
Phase                          9047901 (s)   897dd3c (s)
=============================  ============  ============
make check                     195           129
synthesis and equivalence      210           149
layout                         708           542
own checks                     662           350
top's function sign-off ends   1,788         990
whole run                      2,015         1,391
=============================  ============  ============

Both runs laid out both levels to the same figures as release 1.7's layout
L2 (run record R21): partition setup +0.585 ns and hold +0.079 ns, top
+0.119 ns and +0.071 ns in the flow's final reports, no overflow and no
router DRC marker. No sign-off run was made, since the design did not
change.
