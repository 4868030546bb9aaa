.. ============================================================================
.. r14_release_1_1.rst : whole make signoff and release bars of release 1.1
.. ============================================================================

==========================================================
R14 Release 1.1: make signoff and the release bars, PASS
==========================================================

1. What was run
===============

``make signoff`` ran on a clean clone of commit d787298 with eight threads
and an empty build folder. Its first call built the kit copy, synthesized
both levels and laid both out from the RTL to GDS in 7 minutes, then stopped
in the sign-off command, which does not take ``--release`` and ``--record``
together (it compares a release's figures with the record, so the record
must come from a run of its own). The second call, with ``--record``, found
every layout stage up to date by its content stamps, ran the sign-off
command on the partition and then on the top, and ran every own check of the
project on the final layouts, from 03:16 to 04:23 (67 minutes, of which the
top's DRC deck took 58).

The record it wrote to runs/signoff.csv was committed alone as commit
7794196, and the sign-off command then ran with the release bars
(``signoff run signoff/NAME.toml --release``) at both levels on the same
build, partition first.

2. Result
=========

Both levels signed off, with and without the release bars. The verdict
lines were::

    SIGNOFF PASS ssc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lokrum_ssc: 30 passed; not applicable: frozen, rebuilt, faults, record

and with ``--release``::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc: 31 passed; not applicable: frozen, rebuilt, faults

In the release runs the record check compared each level's figures with
runs/signoff.csv (``PASS  record  17 of 17 items passed`` at each level),
and the DRC deck ran its main rules alone (590 KLayout rules), since the
sign-off command leaves the kit's extra rules out of a release of over
10,000 cells; the ``--record`` run had run them too (862 rules), clean.
The top's release run took 27 minutes, the partition's 6.

Some lines of the top's report of the ``--record`` run::

    PASS  bench        16 of 16 items passed, 142 s
    PASS  slack        48 of 48 items passed, 221 s
    PASS  clocks       16 of 16 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 764 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  lvs          11 of 11 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1561 s
    PASS  drc          3 of 3 items passed, 3456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s

The DRC summary of each level was ``0 shapes of the database are missing
from the GDS``, ``0 cells differ between the GDS and the database`` and
``ran 862 KLayout rules``, with no marker; density was not checked. The
sign-off command's mutant notes list the top's survivors 13, 98 and 100,
whose dispositions are argued (run record R03).

The own checks all passed: reset from an unknown state (two runs a level),
scan shift (4 chains of 2,622 flops, 24 chains of 14,036 flops), TopMetal2
spacing (closest 6.0 um beside a wide line), flat timing, the floorplan
rules on the final layouts (with the grid layers: Metal5 and TopMetal1 in
the partition, and TopMetal2 as well at the top), the IR sum and the
hand-off constraints against their sources. The main figures are given in
Table 1 and recorded in runs/signoff.csv.

Table 1. Figures of R14.

==============================  ======================  ======================
Figure                          ``ssc_chan``            ``lokrum_ssc``
==============================  ======================  ======================
die                             699.84 x 1,099.98 um    5,439.36 x 1,273.86 um
die area                        0.770 mm2               6.929 mm2, 4.27 : 1
starting utilization            63.1%                   62.5%
setup slack                     +0.528 ns               +0.249 ns
hold slack                      +0.068 ns               +0.042 ns
recovery, removal               +3.358, +0.092 ns       +1.915, +0.253 ns
clock slew at registers         59 ps (typical)         68 ps (typical)
port skew                       0.045 ns                0.165 ns
static IR drop                  0.066% (0.80 mV)        0.074% (0.89 mV)
workload power                  27.3 mW                 131.7 mW, partitions in
logic cells                     14,573                  54,125
dump latency, tap stalls        4 cycles, 0
sample rate, input stalls                               4,000 kS/s, 0
mutants caught, all / control   90% / 90%               96.7% / 90%
==============================  ======================  ======================

Table 2 gives the flat timing across the hierarchy, the worst slack of each
mode, corner and check.

Table 2. Flat timing of the final layouts.

======  ======  ==============  ==============
Mode    Corner  Setup (ns)      Hold (ns)
======  ======  ==============  ==============
func    slow    +0.249          +0.171
func    fast    +2.426          +0.042
shift   slow    +5.497          +0.171
shift   fast    +6.703          +0.042
======  ======  ==============  ==============

The IR sum per rail, the top's drop at a partition's supply pins plus the
partition's own, was 0.815 mV on VDD (0.256 + 0.559) and 1.054 mV on VSS
(0.258 + 0.796) against 36 mV (3% of 1.2 V).

``make handoff`` then built the hand-off views of both levels from the same
build (23 files), and the withdrawn-macro check passed on them. The
integration datasheet's generated tables were written from this build and
match it (``make check-integration-tables``), and the layout pictures were
drawn from it.

3. What was not run
===================

No other placer seed was run; the layout rests on seed 1, and the flow
repeats exactly at eight threads (the partition's figures equal those of a
run on commit ea850cd, whose layout inputs are the same). DRC density was
not checked by the sign-off command, since the blocks hold no fill. The
top's drop along its TopMetal2 straps fed from one end is computed, not
analysed (specification, section 9.3).

The top's global route reached zero edges over capacity only in its last
extra pass, where the router took the non-default rule that the clock tree
step gives its nets off four clock leaf nets, ``clknet_leaf_0_clk`` to
``clknet_leaf_3_clk``; its tightest area, at (4,262, 1,109) um near the
north edge over the partitions, was 111% of what detailed routing can fill, and the
detailed route left no violation. The global route before the repair did
the same on the same nets. The clock slew of 68 ps includes those
nets.

4. Rebuild after the release
============================

Commit 379f088 moves the holding of the reset nets through the timed
placement from both levels' ``place.tcl`` into the shared reset tree script.
Both levels were rebuilt from a clean tree of that change at eight threads
(synthesis to final GDS, 7 minutes). The placed and final DEF of both levels
are byte-identical to those of this run, and the GDS differ only in their
library and structure timestamp records. No sign-off command was run on the
rebuild.
