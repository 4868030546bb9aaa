.. ============================================================================
.. r18_release_1_4_area.rst : release 1.4 area recovery, trials and sign-off
.. ============================================================================

========================================================================
R18 Release 1.4: the strip brought to 6.6 mm2, trials and make signoff
========================================================================

1. What changed
===============

Release 1.4 lays out release 1.3's function on a smaller outline at both
levels. Release 1.3's RTL patch and test patch are now part of the sources
(the clock gates' test enable from ``scan_en`` alone, the ID 0x4C4B5302), so
``make`` synthesizes and lays out that function directly, and the ECO's
configurations and scripts left main (commit ccc91d9 keeps them). The
locked limits of the top now hold the die area at or below 6,600,000 um2.

The outline was derived in section 8 of the specification from release
1.3's figures (run record R17), reviewed before any layout changed (design
review, section 8), and settled by the trials of section 3. Table 1 gives
the outline before and after.

Table 1. Outline of release 1.3 and release 1.4.

===============================  ========================  ========================
Item                             Release 1.3               Release 1.4
===============================  ========================  ========================
die                              5,439.36 x 1,273.86 um    5,323.20 x 1,239.84 um
die area                         6,928,983 um2             6,599,916 um2
aspect                           4.27 : 1                  4.29 : 1
partition                        699.84 x 1,099.98 um      680.64 x 1,088.64 um
partition column, band           312.36 um, 308 um         293.16 um, 297 um
partition utilization at start   63.1%                     67.1%
south strip                      26.46 um                  18.90 um
corridor                         139.86 um, 37 rows        124.74 um, 33 rows
receivers' regions               420 x 70 um               480 x 60.48 um
channels between macro backs     19.20 um                  9.60 um
logic between pairs 1 and 2      587.36 um                 567.20 um
top's TopMetal1 strap pitch      25 um                     50 um
top's TopMetal2 offset           1.00 um                   0.50 um
top utilization at start         62.5%                     66.7%
===============================  ========================  ========================

The 0.329 mm2 came from the width and the height. The width lost 116.16 um
(four partition columns of 19.2 um, two channels between macro backs of
9.6 um and 20.16 um of the logic between the pairs), 0.148 mm2 at the old
height, and the height lost 34.02 um (three partition rows, four corridor
rows and two rows of the south strip), 0.181 mm2 at the new width.
Utilization is the floorplan check's figure on the placed design, with each
partial blockage counted by the share that it bars.

2. Trials
=========

Every trial ran the flow from the floorplan on release 1.3's netlists in a
working copy of its own, two at a time at seven threads each (the
partitions at six). The flow stops after global routing when a gcell edge is
over capacity, and a trial that passed was routed in detail and timed to the
flow's last stage.

Table 2. Partition trials.

=====  ===============  ===========  ==============  ================  ========================
Trial  Column, rows     Start        Global route    Tightest gcell    Result
=====  ===============  ===========  ==============  ================  ========================
A      288.36 um, 285   68.6%        1 edge over     109%, column      stopped at global route
B      293.16 um, 286   67.1%        0 over          103%, column      detailed route clean,
                                                                       setup +0.648 ns
=====  ===============  ===========  ==============  ================  ========================

Trial A's edge was on Metal2 in the column beside bank 1, at (446, 677) um,
where release 1.3 already peaked at 101%. Its picture
(``runs/pictures/r18_partition_trial_a_route.png``) shows the column of 288
um. The partition of trial B is release 1.4's.

The top was tried on trial B's partition. Table 3 lists the trials, each
with its corridor, the width of the logic between the pairs and its die.

Table 3. Top trials.

=====  ========  ==========  ==========  ==========================  ===================================
Trial  Corridor  Logic (um)  Die (mm2)   Change                      Global route
=====  ========  ==========  ==========  ==========================  ===================================
T1     33 rows   557.60      6.588                                   2 edges over, pair 3's mouth
T2     35 rows   534.56      6.599                                   2 edges over, middle of gap 0
T3     33 rows   557.60      6.588       gaps' top 60 um at 60%      2 over, pin edge of pair 3
T4     35 rows   534.56      6.599       gaps' top 60 um at 60%      2 over, pin edge of pair 1 and gap 0
T5     35 rows   534.56      6.599       logic over the mouths at    stopped in the clock tree: no tree
                                         50%                         net within 400 um of a macro clock
T6     33 rows   567.20      6.600       logic over the mouths at    3 over (places not kept)
                                         50%
T7     33 rows   567.20      6.600       TopMetal1 at 50 um          0 over, tightest 118%
T8     35 rows   534.56      6.599       TopMetal1 at 50 um          3 over, gap 0 and P1's north edge
=====  ========  ==========  ==========  ==========================  ===================================

No edge over lay in the corridor proper in any trial where its place was
kept, and the 35-row corridor did not help. The edges over lay in the macro
pairs' gaps, at their mouths or at the top of a pin edge (and one at P1's
north edge in T8), where the vertical layers carry both macros' data
out of the gap. The gaps held about 60% of cells as in release 1.3, so
density caps there only moved the edges, and a cap over the mouths left a
corner-turn macro's clock pin with no tree net within the radius of its own
buffer. The cause was the grid: every TopMetal1 strap drops a via stack onto
each rail of its net, which closes the Metal2 and Metal4 tracks under it,
and at a 25 um pitch the stacks took about a fifth of the vertical tracks.
At 50 um, trial T7 left no edge over, its tightest gcell 118% in the
receivers' region over P1, routed in detail with no violation, and ended at
+0.122 ns setup and +0.034 ns hold in the flow's own last timing. T8 had the
same grid but 32.64 um less logic width, and still overflowed in a gap. The
picture of T3 (``runs/pictures/r18_top_trial_t3_route.png``) shows the
pairs with their backs 9.6 um apart.

Trial T7 is release 1.4's outline. Its layouts were built again on the
working copy of the repository and then from a clean checkout, with the
same figures at every stage. Before the release run the TopMetal2 straps
moved 0.5 um south. At the old offset the first pair's VDD strap reached
0.1 um over the partitions' TopMetal1 pins, crossings too narrow for a via,
on which the project's feed-point derivation failed. The first sign-off of
the partition on the working build had failed its IR check on the old feed
points (``power.sources: ['TopMetal1', 687.4, 48.54] lies on no wire of
VDD``) and, without ``--record``, its record check on the new areas; every
other check passed. A partial run of the top on the same layout was stopped
after its placement, grid, antenna, macro, parasitics, electrical, slack,
corner and power checks had passed, once the feed points had to be derived
again. Every stage's slacks stayed as they were after the move.

3. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
4874ad9 with an empty build folder at eight threads. It built both levels
from the RTL to GDS, ran the whole sign-off of the partition and then of the
top, and the project's own checks on the final layouts. Its final DEFs and
the partition's abstract were byte for byte those of the working build,
on which the own checks of the CI list had run before. After the record commit 0dab821, which adds
the figures to ``runs/signoff.csv``, the sign-off command ran with
``--release`` at both levels on the same build, the partition first.
Continuous integration (``.ci/run``) passed on a clean clone of commit
ad2f5ca with an empty home folder in 1,867 s, alone on the machine, and in
1,939 s on commit 3576277 beside the top's sign-off DRC. After commit
9a92481, which changes comments in the top's settings, the top's layout was
built again at eight threads on the working build, and its final DEF was
byte for byte the release run's.

4. Result
=========

Both levels signed off with the record and with the release bars. The
verdict lines of the ``--record`` run were::

    SIGNOFF PASS ssc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lokrum_ssc: 30 passed; not applicable: frozen, rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc: 31 passed; not applicable: frozen, rebuilt, faults

In the release runs the record check compared each level's figures with
``runs/signoff.csv`` (``PASS  record  17 of 17 items passed`` at each level),
and the DRC deck ran its main rules alone (590 KLayout rules), clean. The
top's goal ``die_area_um2`` (at most 6,600,000) passed with 6.5999e+06 in
both runs. The top's release run took 24 minutes.

In the ``--record`` run the DRC summary of each level was ``0 shapes of the
database are missing from the GDS``, ``0 cells differ between the GDS and
the database`` and ``ran 862 KLayout rules``, with no marker; density was
not checked. The top's deck ran for 61 minutes, beside a CI run. The
equivalence and RTL checks held ``scan_en`` alone at 0 and left
``test_mode`` free (``note: compared only with scan_en = 0``).

Every own check passed on the final layouts: reset from an unknown state
(two runs a level), scan shift (4 chains of 2,622 flops, 24 chains of
14,040 flops), scan capture (the partition's 50 gates and the top's 477 with
the partitions', 0 mismatches; copies of the final netlists whose gates take
``test_mode`` failed with 1,186, 7,589 and 130 flops that neither held nor
captured as asked, and the planted SRAM-output condition failed the trace),
TopMetal2 spacing (closest 6.0 um beside a wide line, DEF and GDS), the dump
receiver's gating proof, flat timing (Table 6), the floorplan rules on the
final layouts (utilization 67.1% and 66.7%, aspect 4.29, widest plain
channel 29.76 um), the IR sum (at most 3.148 mV on VDD and 2.867 mV on VSS,
both at u_chan1, against 36 mV) and the hand-off constraints against their
sources (largest difference 0.0000 ns).

``make handoff`` built the 23 hand-off files of both levels from the
working build, whose final DEFs and partition abstract are byte for byte
the release run's, and the withdrawn-macro check passed on them and on the
synthesized netlists, final DEFs and GDS. The integration datasheet's
generated tables were written from the same build and match it, and the
pictures were drawn from it.

Some lines of the top's report of the ``--record`` run::

    PASS  equiv        6 of 6 items passed, 205 s
    PASS  slack        48 of 48 items passed, 256 s
    PASS  clocks       16 of 16 items passed, 510 s
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  power        4 of 4 items passed, 736 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  lvs          11 of 11 items passed, 1347 s
    PASS  mutants      2 of 2 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 3673 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=6.5999e+06 ... power_mw=121.19 period_ns=7.8125 setup_slack_ns=0.122 hold_slack_ns=0.033976 ...

Table 4 gives the main figures of R18 against release 1.3's (run record
R17).

Table 4. Figures of R18 against R17.

==============================  ============================  ============================
Figure                          ``ssc_chan``                  ``lokrum_ssc``
==============================  ============================  ============================
die area                        740,972 um2 (R17 769,810)     6,599,916 um2 (R17 6,928,983)
utilization at the floorplan    67.1% (R17 62.9%)             66.7% (R17 62.4%)
cell area after routing         321,910 um2, 74.8% of room    1,503,200 um2, 78.1% of room
setup slack                     +0.543 ns (R17 +0.478)        +0.122 ns (R17 +0.083)
hold slack                      +0.069 ns (R17 +0.080)        +0.034 ns (R17 +0.080)
workload power                  26.31 mW (R17 26.09)          121.2 mW, partitions in (R17 118.87)
static IR drop, VDD and VSS     0.535 and 0.386 mV            3.49 and 3.30 mV (0.29%)
                                (R17 0.461 mV)                (R17 3.24 and 3.13 mV)
clock slew, typical             61 ps (R17 61 ps)             82 ps (R17 67 ps)
global route                    0 over, tightest 103%         0 over, tightest 118%
                                (R17 0, 101%)                 (R17 0, 116%)
clock wire off its rule         none                          0.1 um of one net at a pin
                                                              (R17 3.7 um of three nets)
==============================  ============================  ============================

The length of clock wire off the tree's spacing rule is the router's own
count in the logs of the detailed route and the ECO stage.

Table 5 gives the workload power by class at the typical corner, from the
sign-off command's per-instance power on the bench workload, with R17's.

Table 5. Workload power by class, mW.

=====================  ===========  ===========  ===========  ===========
Class                  Partition    Partition    Top own      Top own
                       R17          R18          R17          R18
=====================  ===========  ===========  ===========  ===========
SRAM macros            14.27        14.27        0.02         0.02
flip-flops             5.75         5.72         4.85         4.84
clock tree buffers     1.95         2.14         6.22         7.58
other logic            3.99         4.04         2.86         2.98
clock gates            0.13         0.14         0.55         0.55
total                  26.09        26.31        14.50        15.96
whole design                                     118.87       121.20
=====================  ===========  ===========  ===========  ===========

The clock trees take most of the rise. At the top they cross a die of the
same length with the clock wires to the partitions and the receivers, and
the tree builder's leaves of eight at most in a denser region took more
buffers. The partition's tree drives the same flops over a shorter column.

5. Worst paths before and after
===============================

The top's worst setup path starts at channel 3's dump receiver in the
corridor over P3 and ends at a core-domain register of the APB block in
the middle of the top region, about 2 mm away (+0.122 ns at the slow
corner). It is the dump side of the outer channels through the lower
corridor, which the plan review worked through (design review, section 8).
Release 1.3's worst setup path lay in the profile power pipeline between
two gated registers (+0.083 ns). The top's worst hold path ends at a data
input of one of channel 3's corner-turn macros (+0.034 ns at the fast
corner, against +0.080 ns in R17 at the same kind of endpoint). The
partition's worst setup path runs from the ``smp_valid`` port into the code
generator's state (+0.543 ns), as in release 1.3.

The project's flat timing across the hierarchy gave the figures of Table 6.

Table 6. Flat timing of the final layouts.

=======  ======  ===========  ==========
Mode     Corner  Setup (ns)   Hold (ns)
=======  ======  ===========  ==========
func     slow    +0.122       +0.152
func     fast    +2.464       +0.034
shift    slow    +5.178       +0.152
shift    fast    +6.697       +0.034
capture  slow    +5.178       +0.152
capture  fast    +6.697       +0.034
=======  ======  ===========  ==========

In the ``capture`` mode the scan-enable group, ``scan_en`` changing up to
10 ns after either clock's edge, met setup by +14.116 ns at the slow corner
and hold by +1.440 ns at the fast one (R17 +13.484 and +0.683 ns).

6. What was not run
===================

- The release 1.3 outline was not rerun as a control of the trial rule
  (design review, R14-5).
- The trials ran one placer seed at one thread count each. The TNS of the
  trials that stopped at global routing was not kept.
- No congestion map was drawn. The trials were judged by the router's list
  of edges over capacity and its tightest gcell.
- The IR figures are estimates with abstract SRAM views, as before.
- The capture check ran one load, as in release 1.3 (design review, R13-2).
