.. ============================================================================
.. r16_release_1_2.rst : whole make signoff and release bars of release 1.2
.. ============================================================================

==========================================================
R16 Release 1.2: make signoff and the release bars, PASS
==========================================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
b0fa00a with eight threads and an empty build folder, from 09:33 to 10:34
(61 minutes). It built the kit copy, synthesized both levels and laid both
out from the RTL to GDS in 4 minutes, ran the sign-off command on the
partition and then on the top (the top's DRC deck took 49 minutes), and ran
every own check of the project on the final layouts. The layouts equal those
of the attempt N9 of run record R15 byte for byte (final DEF of both levels).

The record it wrote to runs/signoff.csv was committed alone as commit
a653fe9, release 1.2, and the sign-off command then ran with the release
bars (``signoff run signoff/NAME.toml --release``) at both levels on the
same build, partition first.

2. Result
=========

Both levels signed off with the record, and with the release bars. The
verdict lines of the ``--record`` run were::

    SIGNOFF PASS ssc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lokrum_ssc: 30 passed; not applicable: frozen, rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc: 31 passed; not applicable: frozen, rebuilt, faults

In the release runs the record check compared each level's figures with
runs/signoff.csv (``PASS  record  17 of 17 items passed`` at each level),
and the DRC deck ran its main rules alone (590 KLayout rules), since the
sign-off command leaves the kit's extra rules out of a release of over
10,000 cells; the ``--record`` run had run them too (862 rules), clean.
The top's release run took 24 minutes, the partition's 5.

Some lines of the top's report of the ``--record`` run::

    PASS  bench        16 of 16 items passed, 97 s
    PASS  slack        48 of 48 items passed, 174 s
    PASS  clocks       16 of 16 items passed, 401 s
    PASS  gatesim      24 of 24 items passed, 618 s
    PASS  power        4 of 4 items passed, 635 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  lvs          11 of 11 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 2953 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s

The DRC summary of each level was ``0 shapes of the database are missing
from the GDS``, ``0 cells differ between the GDS and the database`` and
``ran 862 KLayout rules``, with no marker; density was not checked.

The own checks all passed: reset from an unknown state (two runs a level),
scan shift (4 chains of 2,622 flops, 24 chains of 14,040 flops), TopMetal2
spacing (closest 6.0 um beside a wide line), the dump receiver's gating
proof, flat timing, the floorplan rules on the final layouts, the IR sum
and the hand-off constraints against their sources. The main figures are
given in Table 1 and recorded in runs/signoff.csv.

Table 1. Figures of R16.

==============================  ======================  ======================
Figure                          ``ssc_chan``            ``lokrum_ssc``
==============================  ======================  ======================
die                             699.84 x 1,099.98 um    5,439.36 x 1,273.86 um
die area                        0.770 mm2               6.929 mm2, 4.27 : 1
setup slack                     +0.478 ns               +0.083 ns
hold slack                      +0.081 ns               +0.080 ns
recovery, removal               +3.388, +0.105 ns       +2.662, +0.207 ns
clock slew at registers         61 ps (typical)         67 ps (typical)
port skew                       0.096 ns                0.195 ns
static IR drop, feed points     0.038% (0.46 mV)        0.27% (3.24 mV)
workload power                  26.09 mW (goal 26.8)    118.86 mW, partitions
                                                        in (goal 125)
logic cells                     14,493                  53,064
clock gates                     50                      277
dump latency, tap stalls        4 cycles, 0
sample rate, input stalls                               4,000 kS/s, 0
lines and branches covered      100%, 100%              100%, 100%
mutants caught, all / control   90% / 90%               90% / 90%
==============================  ======================  ======================

Table 2 gives the flat timing across the hierarchy, the worst slack of each
mode, corner and check.

Table 2. Flat timing of the final layouts.

======  ======  ==============  ==============
Mode    Corner  Setup (ns)      Hold (ns)
======  ======  ==============  ==============
func    slow    +0.064          +0.185
func    fast    +2.541          +0.042
shift   slow    +4.894          +0.185
shift   fast    +6.568          +0.042
======  ======  ==============  ==============

The IR sum per rail, the top's drop at a partition's supply pins plus the
partition's own, was at most 3.025 mV on VDD (2.580 + 0.445, at P1) and
2.940 mV on VSS (2.479 + 0.461, at P2) against 36 mV (3% of 1.2 V).

The sign-off command's mutant notes list the top's survivors 11, 14 and 17
of all modules and 98 and 99 of the control logic, and the partition's 2,
11 and 24, and 94 and 101. The top's score over all modules fell from
96.7% (29 of 30) in release 1.1 to 90% (27 of 30). The mutants are drawn
from the RTL, and the gated RTL drew a new set. Survivor 14 (a synchronizer
flop never reset) is release 1.1's survivor 13. Survivor 11 inverts a term
of the bin power unit's first-beat flag, which matters only to the map
source's drop rule, and no bench run drops a map. Survivor 17 keeps a Gray
count of epoch skips from stopping at its limit, which no bench run
reaches; the same fault on release 1.1's enable would survive alike. The
benches are locked for this release, so neither gap got a test.

``make handoff`` then built the hand-off views of both levels from the same
build (23 files), and the withdrawn-macro check passed. The integration
datasheet's generated tables were written from this build and match it, and
the layout pictures were drawn from it.

3. What was not run
===================

No other placer seed was run, and the flow repeats exactly at eight
threads. DRC density was not checked by the sign-off command, since the
blocks hold no fill. The top's detailed route kept the clock tree's spacing
rule on every clock net but 3.7 um of 3 nets at one place near their pins
(run record R15). No test pattern generation was run for the gates' enable
logic.

4. Rebuild after the release
============================

Commit b235fcc changed comments in three partition flow scripts, which are
inputs of the layout stages. Both levels were laid out again from a clean
clone of b235fcc at eight threads (kit, synthesis and both layouts in 4
minutes 43 s). The placed and final DEF of both levels, the partition's LEF
abstract and its slow timing view are byte-identical to those of this run.
No sign-off run was made on the rebuild.
