.. ============================================================================
.. r11_release_signoff.rst : whole make signoff of the four-to-one layout
.. ============================================================================

=====================================================
R11 make signoff of the four-to-one layout: PASS
=====================================================

1. What was run
===============

``make signoff`` ran on a clean clone of commit b987aec with eight threads.
It rebuilt both levels from the RTL to GDS through the floorplan of R10,
ran the sign-off command on the partition and then on the top, and ran every
own check of the project on the final layouts. It took 52 minutes, of which
the top's DRC deck took 39.

2. Result
=========

Both levels signed off. The verdict lines were:

::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc: 31 passed; not applicable: frozen, rebuilt, faults

Some lines of the top's report:

::

    PASS  slack        48 of 48 items passed, 173 s
    PASS  clocks       16 of 16 items passed, 320 s
    PASS  ir           2 of 2 items passed, 668 s
    PASS  lvs          11 of 11 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 919 s
    PASS  drc          3 of 3 items passed, 2368 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The DRC summary of each level was ``0 shapes of the database are missing from
the GDS``, ``0 cells differ between the GDS and the database`` and ``ran 862
KLayout rules``, with no marker. The own checks all passed: reset from an
unknown state (four runs), scan shift (4 and 24 chains), TopMetal2 spacing
(closest 6.0 um beside a wide line), flat timing, the floorplan rules on the
final layouts and the IR sum. The main figures are given in Table 1 and
recorded in runs/signoff.csv.

Table 1. Figures of R11.

==============================  ======================  ======================
Figure                          ``ssc_chan``            ``lokrum_ssc``
==============================  ======================  ======================
die                             699.84 x 1,099.98 um    5,439.36 x 1,273.86 um
die area                        0.770 mm2               6.929 mm2, 4.27 : 1
starting utilization            63.1%                   62.5%
setup slack                     +0.495 ns               +0.004 ns
hold slack                      +0.040 ns               +0.086 ns
clock slew at registers         61 ps (typical)         76 ps (typical)
port skew                       0.037 ns (slow)         0.235 ns (clk, slow)
static IR drop                  0.045%                  0.056%
workload power                  27.3 mW                 131.3 mW, partitions in
logic cells                     14,573                  53,849
dump latency, tap stalls        4 cycles, 0
sample rate, input stalls                               4,000 kS/s, 0
==============================  ======================  ======================

Table 2 gives the flat timing across the hierarchy, the worst slack of each
mode, corner and check.

Table 2. Flat timing of the final layouts.

======  ======  ==============  ==============
Mode    Corner  Setup (ns)      Hold (ns)
======  ======  ==============  ==============
func    slow    +0.004          +0.168
func    fast    +2.752          +0.052
shift   slow    +5.673          +0.168
shift   fast    +6.813          +0.052
======  ======  ==============  ==============

The IR sum per rail, the top's drop at a partition's supply pins plus the
partition's own, was 0.777 mV on VDD and 0.794 mV on VSS against 36 mV (3% of
1.2 V).

3. What was not run
===================

The release bars (``signoff run --release``) and a second whole run on the
release commit were not run, so release 1.0 is not marked. The top's setup
slack of +0.004 ns is on a corner-turn macro's read path; the layout rests
on placer seed 1, and no other seed was run.

Correction (run record R13): that read path, from ``A_CLK`` of
``u_corner_turn.g_channel[0].g_macro[0]`` to ``captured[35]``, is checked
against the next edge, so it is a single-cycle path and not a path of two
cycles as first written here. The multicycle path of two cycles is the
partition's bank read. The macro's clock pin was reached at 2.84 ns and the
capture register's gated clock at 2.35 ns.
