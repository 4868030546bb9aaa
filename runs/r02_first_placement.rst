.. ============================================================================
.. r02_first_placement.rst : first floorplan and placement of both levels
.. ============================================================================

=========================================
R02 First floorplan and placement
=========================================

1. What was run
===============

The layout flow of commit de0af90 ran on the synthesized netlists of 15,118
(partition) and 54,732 (top) cells, from the RTL before the APB reset fix of
commit 9583814. The partition went through its clock tree and a global route,
the top through placement. Both outlines were set at 70% of cell and macro
area over the core.

Table 1. Figures at the slow corner (hold at the fast corner after the tree).

======================  ========  =========  ========  ===========  ===============
Level and stage         Setup     Setup      Hold      Overflow     Die (um)
                        WNS (ns)  TNS (ns)   WNS (ns)  (edges)
======================  ========  =========  ========  ===========  ===============
ssc_chan placement      +1.017    0          n/a       n/a          879 x 911
ssc_chan clock tree     +0.509    0          +0.100    n/a          879 x 911
ssc_chan global route   +0.568    0          +0.075    0            879 x 911
lokrum_ssc placement    +0.127    0          n/a       n/a          6,543 x 1,062
lokrum_ssc trial route  -1.30     n/a        n/a       about 9,800  6,543 x 1,062
======================  ========  =========  ========  ===========  ===============

2. Findings
===========

The partition's worst path at placement runs from ``smp_valid`` into the
input's sample index, which the 4.5 ns input budget leaves short of the
other paths but with margin. The top's worst path at placement runs inside
``report_tx`` and then from the corner-turn macros' outputs.

The first top placement without keep-outs placed cells in the 30 um channels
and the south port strip. No vertical signal layer crosses a partition or a
macro, so those cells reached their drivers by detours of up to 800 um, which
alone cost 3.5 ns, and 7% of the die was over capacity at global route.
Placement blockages over the channels and the strip, except under each
partition's pin corner, removed that.

A trial global route of the placed top (not a flow stage) still left about
9,800 gcell edges over their reduced capacity and read -1.30 ns on the FFT's
stage-4 twiddle multiply (``u_fft.g_stage[4]``), which synthesis had also
estimated at -1.31 ns. The multiply needs a further pipeline register in the
RTL, and the top's congestion is the next layout item.

The tree builder spent skew on timing without a bound (869 ps of skew in the
partition). With a bound of 150 ps the skew was 107 ps.

The die came out at 6.95 mm2 and about 6 : 1, longer than the planned
4 : 1, because the measured partition is smaller than planned: its height
follows from two banks and about 15,000 cells, and its width from the bank
width plus the pin strip.

3. Not checked
==============

The 70% figure counts macros, which is not the specification's definition of
utilization (standard cells over the area left to them), and is redone in the
next run. No detailed route, no GDS and no sign-off run of the layout were
made. IR drop was read only with default activity (partition 0.19%, top
0.60%).
