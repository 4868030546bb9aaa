.. ============================================================================
.. r06_top_routed_signoff.rst : top routed, ECO, sign-off without DRC
.. ============================================================================

=============================================
R06 Top routed and timed by sign-off
=============================================

1. What was run
===============

The flow of commit 2ddc0e8 took the top from its global route (39 gcell
edges over their adjusted capacity, all with free tracks, run record R05)
through detailed route, a scripted timing ECO on extracted parasitics (four
rounds, 304 cells, almost all hold buffers), fill and its final stage. The
sign-off command then ran every check but bench, coverage, mutants and drc
(bench, coverage and mutants run in CI; the earlier runs of R03 stand) on
that final layout, with six cores, at commit a027ebb of the bench.

2. Result
=========

The run ended ``SIGNOFF FAIL lokrum_ssc (not signed off): 23 passed; failed:
goals; open: slack, clocks``. The goals error is an artifact of the partial
run: the bench figures that two goals bound are measured only by the bench
check, which was left out. The two open items are real:

::

    OPEN  slack        47 of 48 items passed
      fail setup/func/slow_1p08V_125C: -0.019909 ns,
      u_corner_turn.g_channel[2].delay_first[3] to
      u_corner_turn.g_channel[2].g_macro[0].u_sram.u_macro/A_ADDR[6];
      1 of 29138 endpoints miss
    OPEN  clocks       14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 253.99 ps (at most 150),
      u_corner_turn.g_channel[2].delay_first[3]/CLK; 4 of 14032 pins over

Every other check passed, among them gatesim (16 of 16, from random starts
and all ones, on the synthesized and final netlists), equiv, rtl, crossings,
routing (no router violation), antenna, lvs, ir, power and levels, which
pairs the top with the partition's passing run of R04.

Table 1. Top sign-off figures.

==============================  =====================
Figure                          Value
==============================  =====================
die                             6,557.28 x 1,054.62 um
setup slack, func slow          -0.020 ns
hold slack, fast                +0.020 ns
clock latency, slow             2.25 ns
clock slew at registers         254 ps (typical, 4 pins)
power, workload                 130 mW, partitions included
static IR drop                  0.03%
router violations               0
cells, all levels               112,141
==============================  =====================

The IR drop is read with ideal supplies on the top's 54 TopMetal2 pin
shapes of each rail; the partition's own 0.05% adds to it.

3. Causes
=========

One leaf buffer of the clock tree (a buf_2 driving 127 fF) clocks the four
delay registers of the corner turn's channel 2 with a slow edge at the
typical corner, which the flow does not load. The same register starts the
one setup miss, an SRAM address behind six hold buffers that the ECO added
against the fast corner. The gate simulation from random starts had failed
in an earlier run of this session because the bench judged ``smpC_ready`` at
the first clock edge of the power-up reset and released a first reset pulse
before the registers behind the synchronizers were cleared; both were bench
faults, fixed in commits 639c506 and a027ebb.

4. Not checked
==============

The DRC of this layout was not run. The deck (main and extra rules on a
6.9 mm2 die) takes 63 minutes, and found no marker on the top's layout
before its ECO stage (run record R07).
