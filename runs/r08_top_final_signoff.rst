.. ============================================================================
.. r08_top_final_signoff.rst : top final layout, every check but DRC
.. ============================================================================

=================================================
R08 Top final layout: every check but DRC passes
=================================================

1. What was run
===============

The flow of commit fa809bb took the top through its ECO stage, which now
also upsizes clock buffers whose nets break the clock-pin slew limit, to its
final layout. The sign-off command ran every check on it except mutants and
drc, with the bench of commit bb5c030, six cores and ``--record``, in 15
minutes. Mutants ran in R03 and R07 and run in CI; the DRC deck, which takes
about an hour on this die, ran on its own and is reported separately.

2. Result
=========

The run ended ``SIGNOFF PARTIAL lokrum_ssc (not signed off): 28 passed; not
applicable: record; not run: mutants, frozen, drc, rebuilt, faults``, with
every check that ran passing:

::

    PASS  bench        12 of 12 items passed, 97 s
    PASS  slack        48 of 48 items passed, 318 s
    PASS  clocks       16 of 16 items passed, 543 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  gatesim      16 of 16 items passed, 645 s
    PASS  power        4 of 4 items passed, 688 s
    PASS  rtl          7 of 7 items passed, 703 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  lvs          11 of 11 items passed, 887 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s

Table 1 gives the main figures, which runs/signoff.csv records.

Table 1. Top sign-off figures.

==============================  ======================
Figure                          Value
==============================  ======================
die                             6,557.28 x 1,054.62 um
setup slack                     +0.014 ns
hold slack                      +0.020 ns
clock latency, slow             2.25 ns
clock slew at registers         106 ps (typical)
port skew                       0.19 ns
power, workload                 130 mW, partitions included
static IR drop                  0.03%
router violations               0
cells, all levels               112,141
sample rate per channel         4,000 kS/s
input stalls                    0
==============================  ======================

3. A failed first attempt
=========================

The same run at commit a027ebb failed its bench: ``test=apb`` read TAPS as 0
instead of 1024 right after reset. The two-state simulator starts every
register at zero, so a synchronized reset that starts low never falls, and
the APB configuration registers, on gated clocks, were never cleared. The
bench's power-up reset became two pulses, the second half a nanosecond after
each synchronizer rises (commit bb5c030), and the run above passed.

4. Not checked
==============

The DRC deck has not been run on this layout to its end: the run started on
it had not finished when this record was written. The same flow's layout
before its ECO stage passed the deck with no marker (R07). Because no single
run covered every check, the top is not signed off.
