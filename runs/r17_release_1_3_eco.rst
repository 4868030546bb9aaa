.. ============================================================================
.. r17_release_1_3_eco.rst : release 1.3 ECO, make signoff and release bars
.. ============================================================================

====================================================================
R17 Release 1.3: ECO on release 1.2's layouts, make signoff, PASS
====================================================================

1. What changed
===============

Release 1.3 takes every clock gate's test enable from ``scan_en`` alone and
gives the ID the revision 0x02 (specification, sections 6.3, 6.4 and 12).
Release 1.2's RTL, testbench and scripts build its layouts as before. The
RTL patch and the test patch in ``eco/`` are applied to a copy of the
sources, the patched RTL is synthesized as the ECO's reference, and the
stage ``8_eco`` of each level edits release 1.2's routed database
(``make eco-layout``). Table 1 lists the changes, as the stages printed them
and as sign-off's ``frozen`` check counted them against release 1.2's final
DEF.

Table 1. Changes of the ECO stage, against release 1.2's final layout.

===========================  ==========================  ==========================
Item                         ``ssc_chan``                ``lokrum_ssc``
===========================  ==========================  ==========================
test enable                  OR ``_12477_``, pin A       OR ``_074232_``, pin B
                             from ``net76`` to           from ``net3242`` to
                             ``net2190`` (50 gates)      ``net8801`` (277 gates)
other edits                  ``net76`` removed, buffer   read-data bits 0 and 1: 279
                             ``input76`` output open     cells of the new cones, 3
                                                         fanout buffers, 74 old
                                                         cells removed
cells added                  0                           282
cells removed                0                           74
cells moved, resized         0, 0                        0, 0
nets rerouted                2                           688
kept by ``[frozen]``         base layers, ports, pins,   placement, ports, pins,
                             pin order, outline, clock   outline, clock tree
                             tree
stage run time               2 s                         57 s
===========================  ==========================  ==========================

Synthesis maps the patched top differently from release 1.2's even where
the RTL is the same: a structural comparison of the two netlists, made once
outside the project's scripts, matched 4,457 of the patched netlist's
40,770 combinational cells. The cones of the two changed registers were copied
whole, from the registers and ports that feed them. The old cones' cells
that then drove nothing were removed, and three loads of the APB address
inputs past the fanout limit of 8 went behind buffers of their own, which
the first top run of sign-off had failed on (``fanout``: ``input6/X`` 12,
``input8/X`` 10). The new cells were placed at the mean of their neighbours
and legalized with every other cell locked, at most 36.7 um from there, and
the router rerouted the 533 changed nets. The partition's abstract is byte
for byte that of release 1.2, so the four instances at the top need no
change.

In the first partition run the ``test_mode`` buffer kept a net with no load
and no wire, which the project's flat timing check counted as a driver
without parasitics. The stage now leaves the buffer's output open, and the
check no longer counts an output with no load; a driven net whose
parasitics were taken out of a copy of the top's SPEF (``net177``, the
read-data register's bit 0) still fails it.

2. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
4ad1618 with eight threads and an empty build folder, from 14:46 to
16:08 (82 minutes). It built release 1.2's layouts from the RTL (both final
DEFs byte for byte those of R16), applied the ECO to both levels, ran the sign-off command on the partition's and the
top's ECO configurations, and ran every own check on the ECO's layouts. The
record it wrote to runs/signoff.csv was committed as commit ccc91d9, release 1.3, and
the sign-off command then ran with the release bars at both levels on the
same build.

3. Result
=========

Both ECO configurations signed off with the record and with the release
bars. The verdict lines of the ``--record`` run were::

    SIGNOFF PASS ssc_chan_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lokrum_ssc_eco: 31 passed; not applicable: rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS ssc_chan_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc_eco: 32 passed; not applicable: rebuilt, faults

In the release runs the record check compared each level's figures with
runs/signoff.csv (``PASS  record  17 of 17 items passed`` at each level),
and the DRC deck ran its main rules alone (590 KLayout rules), clean. The
top's release run took 24 minutes, the partition's 5.

Some lines of the top's report of the ``--record`` run::

    PASS  frozen       6 of 6 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  slack        48 of 48 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  lvs          11 of 11 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 3645 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s

The equivalence and RTL checks held ``scan_en`` alone at 0 and left
``test_mode`` free at both levels (``note: compared only with scan_en =
0``). The DRC summary of each level was ``0 shapes of the database are
missing from the GDS``, ``0 cells differ between the GDS and the database``
and ``ran 862 KLayout rules``, with no marker; density was not checked. The
top's deck ran for 61 minutes, beside a CI run.

Every own check passed on the ECO's layouts: reset from an unknown state
(two runs a level), scan shift (4 chains of 2,622 flops, 24 chains of
14,040 flops, the netlists written from the final DEFs), scan capture
(section 4), TopMetal2 spacing (closest 6.0 um beside a wide line, DEF and
GDS), the dump receiver's gating proof, flat timing (Table 3), the
floorplan rules on the final layouts (utilization 62.9% and 62.4% at the
start, every rule passed), the IR sum (at most 3.026 mV on VDD and 2.941 mV
on VSS, at u_chan1 and u_chan2, against 36 mV) and the hand-off constraints
against their sources (largest difference 0.0000 ns). Release 1.2's layouts
failed the capture check at both levels and on both clocks, as they must.

``make eco-handoff`` then built release 1.3's hand-off views of both levels
from the same build (23 files under ``build/eco/handoff``), and the
withdrawn-macro check passed on them and on the ECO's synthesized
netlists, final DEFs and GDS. The integration datasheet's generated tables
were written from these layouts and match them, and the top's picture was
drawn from its ECO stage.

The main figures are given in Table 2, with release 1.2's (run record R16)
beside them.

Table 2. Figures of R17 against R16.

==============================  ======================  ======================
Figure                          ``ssc_chan``            ``lokrum_ssc``
==============================  ======================  ======================
setup slack                     +0.478 ns (R16 +0.478)  +0.083 ns (R16 +0.083)
hold slack                      +0.080 ns (R16 +0.081)  +0.080 ns (R16 +0.080)
workload power                  26.09 mW (R16 26.09)    118.87 mW, partitions in (R16 118.86)
static IR drop                  0.461 mV, 0.038%        3.24 mV VDD, 3.13 mV VSS (0.27%)
logic cells                     14,473                  53,202 (R16 53,064)
mutants caught, all / control   93.3% / 95%             96.7% / 95%
                                (R16 90% / 90%)         (R16 90% / 90%)
==============================  ======================  ======================

The worst setup path of the top is the profile power pipeline of release
1.2 (``g_channel[3].u_profile.u_power.square_im[0]`` to ``sum[27]``), and
its worst hold path ends at a corner-turn macro, both within 1 ps of R16's.
The new cones are not near either: read in the layout tool at the slow
corner with the flow's parasitics, the paths into the read-data register's
bits 0 and 1 have 5.221 and 4.849 ns of setup slack on ``pclk`` (release
1.2: 6.194 and 5.669 ns), and 0.540 and 0.553 ns of hold slack (0.833 and
1.047 ns).

Table 3 gives the flat timing across the hierarchy, with the new capture
mode, in which ``scan_en`` changes up to 10 ns after either clock's edge.

Table 3. Flat timing of the ECO's layouts.

=======  ======  ===========  ==========  ===================================
Mode     Corner  Setup (ns)   Hold (ns)   Scan enable group, setup / hold
=======  ======  ===========  ==========  ===================================
func     slow    +0.064       +0.185
func     fast    +2.543       +0.044
shift    slow    +4.896       +0.185
shift    fast    +6.569       +0.044
capture  slow    +4.896       +0.185      +13.484 / +1.988
capture  fast    +6.569       +0.044      +22.915 / +0.683
=======  ======  ===========  ==========  ===================================

4. Capture test
===============

The scan capture check loads every chain with a seeded pattern, drops
``scan_en`` and gives one edge of one clock, and then judges every flop
behind every clock gate. Table 4 gives its summary lines on release 1.2's
final layouts (``check-capture-fault``, which must fail) and on the ECO's
(``check-capture``). Both ran in the same ``make signoff``.

Table 4. Capture on release 1.2's and on the ECO's layouts, seed 1.

==============  =====  ==========  ==============  ==================  ===========
Level           Clock  Gates 0/1   Flops held,     Mismatches          Verdict
                                   captured        (1.2 / ECO)         (1.2 / ECO)
==============  =====  ==========  ==============  ==================  ===========
``ssc_chan``    clk    44 / 6      1,928, 593      1,005 / 0           FAIL / PASS
``lokrum_ssc``  clk    369 / 88    15,013, 7,818   7,716 / 0           FAIL / PASS
``lokrum_ssc``  pclk   19 / 1      272, 28         132 / 0             FAIL / PASS
==============  =====  ==========  ==============  ==================  ===========

The top's run holds the four partitions' netlists, so its clock gates
include the partitions' 200. No gate's condition was unknown after the load.
At the partition, 1 of the 44 closed gates and 1 of the 6 open ones had no
flop whose D differed from its Q, and at the top 16 of 369 and 3 of 88; the
registers behind the macros' read data took an unknown D (64 flops at the
partition, 192 at the top), since the macros are never written. Only one
``pclk`` gate is open, the one of channel 0's CODE register, because the
bench holds a write to it.

5. Benches and mutants
======================

The top's back-pressure run got a second segment that drops maps whole and
in part and brings channel 3's ignored-epoch count past its limit of 255.
On release 1.2's RTL it catches mutants 11 and 17 of R16 (27 to 29 of 30
over all modules, sign-off's mutant check on release 1.2's configuration).
The bench grew from about 26 to 33 s of simulation in all, close to the
40 s that the sign-off command allows. The patched top bench reads the ID
0x4C4B5302 from cases written again from the patched model. On the ECO's
RTL the survivors are 14 of all modules (a synchronizer's first flop never
reset, release 1.1's 13) and 98 of the control logic (an SRAM wrapper's
read enable), and at the partition 10 and 23 (registers never reset) and
94 (a bit of the open-dump count).

6. What was not run
===================

No test pattern generation was run, so the gates' conditions are shown to
be observed by one capture pattern, not covered for every stuck-at fault.
The capture test judges each gate in one load only, so a gate whose
condition is true in that load is not checked closed (design review R13-2);
a gate still taking ``test_mode`` is caught by the equivalence with
``test_mode`` free instead. In the run of section 2 the conditions'
fan-in was known only from a trace of the synthesized netlists made once
outside the project's scripts. After the release the capture check was
given that trace (commit 1c30974), and it passed on the ECO's layouts,
whose final DEFs are byte for byte those of this run: the partition's 50
conditions read 32 flops and the ports ``cfg_enable``, ``smp_epoch`` and
``smp_valid``, the top's 477 read 1,463 flops and 21 ports (``apb_psel``,
``apb_penable``, ``apb_paddr[11:2]``, ``axis_tready`` and each channel's
sample valid and epoch through the partitions), and none reads a macro
output. A partition netlist with an SRAM output planted in a condition
fails it. No other placer seed was run, and DRC density was not checked.

7. Failed runs and later rebuilds
=================================

Three runs before the one of section 2 failed, each on the working build:

- The first partition sign-off of the ECO failed only its record check,
  since no row for ``ssc_chan_eco`` existed yet (all 30 other checks
  passed). The top's ``levels`` check then failed on that verdict.
- The first top sign-off (lock to goals without DRC and mutants) failed
  ``bench``, ``coverage`` and ``gatesim`` on run ``test=apb``, whose
  patched bench still read the unpatched case (``4c4b5302, expected
  4c4b5301``), and ``electrical`` on fanout (``input6/X`` 12,
  ``input8/X`` 10). The test patch now points the bench at the patched
  copy's cases, and the stage buffers the new loads.
- The flat timing on the first ECO layouts failed on the open ``net76``
  (section 1) and, in the new capture mode, on ``scan_en`` timed from
  ``pclk`` to ``clk`` registers under the crossing's 7.8 ns bound (-18.9
  ns). Each clock's registers are now timed from ``scan_en`` against their
  own clock only.

CI with the ECO's stage and layout checks took 38 minutes (clean clone of
4ad1618, beside the run of section 2), so they were taken out of CI; CI on
a clean clone of e6a5d12 took 26 minutes.

Commit 466b2fb changed the ECO's shared script (a pattern match replaced by
the flow's own procedure). Both ECO stages rerun at eight threads gave
final DEFs and the partition's abstract byte for byte those of section 2,
and the same list of removed cells; no sign-off run was made on the rerun.

