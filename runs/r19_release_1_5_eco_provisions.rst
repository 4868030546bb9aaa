.. ============================================================================
.. r19_release_1_5_eco_provisions.rst : release 1.5 spares, revision, decaps
.. ============================================================================

===========================================================================
R19 Release 1.5: spare modules, revision cells and decoupling, make signoff
===========================================================================

1. What changed
===============

Release 1.5 adds to both levels' base layers what a late fix needs so that
it can be made in metal alone (specification, section 13): spare modules of
17 cells near every register, a revision field of the ID register built of
tie cells behind a buffer a bit, and decoupling cells. The function, the
outline, the pins and the grid are release 1.4's. The plan was reviewed
before any layout was committed (design review, section 9).

- Spare modules: 24 in the partition and 132 at the top, on a grid per
  region, every input on a tie-low net of at most eight loads, every output
  open. The partition's are fixed after its timed placement and repairs, the
  top's in the macro gaps and the lane before its timed placement, and the
  top's others settle into free sites once its logic is legal.
- The top's signal pins are set from release 1.4's places, which the pin
  placer had moved for the revision cells' netlist.
- Revision field: eight ``revision_bit`` wrappers (a tie-high, a tie-low and
  a buffer each), held under dont_touch in synthesis and layout, with both
  ties set beside the buffer. The ID still reads 0x4C4B5302.
- Decoupling cells: every free gap of four sites or more, placed ahead of a
  detailed route, in the partition before its first and at the top before
  the timing ECO's last.
- A new own check (``make check-spares``) and its planted faults, and a
  picture of the spare, revision and decoupling cells of each level.
- The top bench reads each channel's EVENTS copy at the ``pclk`` edges 5 and
  6 after an APB reset, which the interface datasheet now specifies.

2. Trials
=========

Each trial ran the flow from the floorplan in a working copy of its own at
the flow's eight threads (the partition in under a minute, the top in six to
eight). The flow stops after global routing when a gcell edge is over
capacity. Table 1 gives the partition's trials and Table 2 the top's.

Table 1. Partition trials.

=====  ==========================================  =================  ==========================
Trial  Spares                                      Global route       Result
=====  ==========================================  =================  ==========================
P1     fixed before the timed placement            1 edge over,       stopped at global route
                                                   Metal2, column
P2     as P1, the second route's report cleared    0 over, 103%       setup +0.539 ns,
       of the first route's markers, Metal2 at                        hold +0.092 ns, clock
       58%                                                            pins of the spare flops
                                                                      untied
P3     after the repairs, legalized with the       0 over, 106%       setup +0.575 ns,
       logic                                                          hold +0.086 ns
P4     fixed at legal sites after the repairs,     0 over, 103%       setup +0.585 ns,
       the legalizer moving the logic off them                        hold +0.079 ns, spare
                                                                      check passed (worst
                                                                      register 135.8 um)
=====  ==========================================  =================  ==========================

In P1 the second global route, after the repairs, reported the edge that
the first route had left although it routed none over: the router writes
the first route's markers into the second route's report. The flow now
clears them first. P4 is the release's partition. The spare check found, on
P2's layout, that no spare flop had its clock pin tied: the flow took the
tie's loads by signal type, and a clock pin has its own. That was mended
before P3.

Table 2. Top trials. T1 to T9 placed the pins by the pin placer, T10 to T15
at release 1.4's places.

=====  ======================================  =======================  ====================================
Trial  Spares                                  Global route             Result
=====  ======================================  =======================  ====================================
T1     fixed before the timed placement,       0 over, 112%             setup +0.053 ns, hold +0.085 ns,
       band above the macros 15 x 4, release                            decoupling before the first route
       1.4's netlist
T2     as T1, revision cells, 20 x 3           1 edge over at pair 2's  stopped
                                               corner
T3     as T1, revision cells, 15 x 4           clock tree stopped: no   stopped
                                               tap within 400 um of a
                                               corner-turn macro
T4     after the repairs, legalized with the   0 over, 115%             setup +0.020 ns at global route
       logic, 20 x 3
T5     as T4, 15 x 4                           1 edge over in gap 2     stopped
T6     as T4, with the lane's modules and the  6 edges over in gap 2    stopped
       flops' clock pins tied
T7     settled into free sites with the logic  0 over, 113%             the timing ECO found no site for
       locked                                                           its hold buffers among the
                                                                        decoupling cells; with those put
                                                                        in after the ECO's rounds, setup
                                                                        +0.066 ns, hold +0.060 ns, but the
                                                                        gaps' and lane's modules lay
                                                                        hundreds of um from their places
T8     fixed at legal sites after the repairs  0 over, 115%             setup +0.127 ns, hold +0.059 ns,
                                                                        a corner-turn register moved
                                                                        600 um into P2's sample port
                                                                        opening
T9     fixed before the timed placement,       0 over, 116%             setup +0.050 ns, hold +0.055 ns,
       regions covering every row                                       spare check passed, but every
                                                                        north pin had moved
T10    as T9                                   0 over, 114%             the ECO ended at -0.139 ns setup,
                                                                        -0.041 ns hold, on the corner
                                                                        turn's read paths into the FFT
T11    as T8                                   5 edges over at gap 2's  stopped
                                               mouth
T12    gaps and lane as T9, the others         3 edges over, gap 2 and  stopped
       settled as T7                           pair 2's corner
T13    gaps and lane as T9, the others as T8   5 edges over at gap 2's  stopped
                                               mouth
T14    as T10, the gaps' modules 102.8 um      2 edges over, pair 2's   stopped
       below their mouths, 2 x 3               corner and over P2
T15    as T12, the gaps' modules as T14        0 over, 113%             setup +0.030 ns, hold +0.075 ns,
                                                                        settled modules up to 186 um from
                                                                        a register
=====  ======================================  =======================  ====================================

The top's outcome at global routing changed from run to run with small
changes of the netlist, the pins or the spare grid, as in the trials of
release 1.4 (run record R18), and the edges over lay where the macro gaps
open to the north, where the modules in the gaps' top rows stood. The pin
placer had moved every north pin of T1 to T9 for the netlist of the revision
cells, which release 1.5 must not do, so from T10 on the pins were set from
release 1.4's layout. A first ``make signoff`` of T9's layouts had signed
off the partition and passed the top's checks up to gate-level simulation
when the pin move was found, and was stopped. T15 is the release's top,
and the top's planned reach became 200 um for its settled modules
(specification, section 13.1). Every figure in the tables is the flow's
own timing at its last stage, at the slow and fast corners with the sign-off
constraints.

3. What was run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c2fa17e with an empty build folder at eight threads, in 92 minutes. It built
both levels from the RTL to GDS, ran the whole sign-off of the partition and
then of the top, and the project's own checks on the final layouts. Its
final DEFs were byte for byte those of trial P4 and T15, on which the spare
check and its faults had run before. After the record commit 797d3cc, which
adds the figures to ``runs/signoff.csv``, the sign-off command ran with
``--release`` at both levels on the same build, the partition first.
Continuous integration (``.ci/run``) passed on a clean clone of commit
fe7a81e with an empty home folder in 1,495 s, beside the last part of the
record run and the release runs. After commit 81a5dd8, which changes
comments in the spare script and the partition's settings, both levels'
layouts were built again at eight threads in 6.7 minutes: the final DEFs of
both levels and the partition's abstract were byte for byte the release
run's. The GDS files were not compared, since each holds the time it was
written. The hand-off views (``make handoff``, 23 files), the pictures and
the integration datasheet's generated tables were made from the release
build, and the withdrawn-macro check passed on the hand-off files, the
synthesized netlists and the final DEFs and GDS.

Several runs failed or were stopped before that one, and each changed
the flow or a check:

- A sign-off of the partition on trial P3's layout ended in SIGNOFF FAIL:
  its rtl, structure, crossings, equiv, power, ir and gatesim checks could
  not read the layout netlist (``Cannot add cell `\spare_band_0_tie0'
  because a signal with the same name was already created``), and its
  parasitics check found the 96 tie nets without parasitics. Each tie net
  had the name of its tie cell. The nets were renamed
  (``spare_REGION_MODULE_lowK``), and a partial sign-off of the next layout
  passed structure, crossings, equiv, rtl, power, parasitics and gatesim.
  The same run passed LVS with the decoupling cells.
- The first ``make signoff`` (commit b3706e8) was stopped in its layout when
  the spare check failed on trial T7's layout, whose gap and lane modules
  had left their regions.
- The second (commit 3be4cd4) was stopped in its layout when the floorplan
  check on trial T9's layout failed its chain rule (``14040 of 14320 scan
  flops on them``), since it counted the spare flops. The floorplan check,
  the scan check and the integration tables now leave the spare flops out
  of that count, as the spare check holds them out of the chains.
- The third (commit b8a80f6, trial T9's layouts) signed off the partition
  and passed the top's checks up to gate-level simulation before it was
  stopped, once the top's pins were found moved.
- A CI run on commit 13fb5c3 failed in its flow stage check: the top's
  route log gave one edge over from the first global route and none from
  the second, which the check read as two figures (``unread: 5_route.log
  gives 1 and 0 tracks of overflow``). The check now judges the last route,
  and its planted overflow goes into that route's report.

4. Result
=========

Both levels signed off with the record. The verdict lines of the
``--record`` run were::

    SIGNOFF PASS ssc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lokrum_ssc: 30 passed; not applicable: frozen, rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc: 31 passed; not applicable: frozen, rebuilt, faults

In the release runs the record check compared each level's figures with
``runs/signoff.csv`` (``PASS  record  17 of 17 items passed`` at each
level), and the DRC deck ran its main rules alone (590 KLayout rules),
clean. The two release runs took 46 minutes.

The DRC deck ran 862 KLayout rules at each level in the ``--record`` run,
with no marker, and LVS compared 32,304 instances of the partition and
123,595 of the top with no fault, the decoupling cells included. The top's
goals passed with a die of 6.5999e+06 um2 and 122.23 mW. Some lines of the
top's report::

    PASS  slack        48 of 48 items passed, 320 s
    PASS  power        4 of 4 items passed, 920 s
    PASS  lvs          11 of 11 items passed, 1639 s
    PASS  ir           2 of 2 items passed, 1855 s
    PASS  mutants      2 of 2 items passed, 2362 s
    PASS  drc          3 of 3 items passed, 4225 s
    figures: ... die_area_um2=6.5999e+06 ... power_mw=122.23 period_ns=7.8125 setup_slack_ns=0.030087 hold_slack_ns=0.0774 ...

Every own check passed on the final layouts: reset from an unknown state,
scan shift (4 chains of 2,622 flops, 24 chains of 14,040), scan capture and
its faults, TopMetal2 spacing, the gating proof, the spare check (partition
24 of 24 modules, worst register 135.8 um from a spare flop against 160;
top 132 of 132, worst 185.9 um against 200, revision 0x02), flat timing,
the floorplan rules (utilization 67.1% and 66.8%, every scan flop but the
spares on a chain), the IR sum (at most 3.616 mV on VDD and 2.992 mV on
VSS, both at u_chan1, against 36 mV) and the hand-off constraints.

Table 3 gives the main figures against release 1.4's (run record R18).

Table 3. Figures of R19 against R18.

==============================  ============================  ============================
Figure                          ``ssc_chan``                  ``lokrum_ssc``
==============================  ============================  ============================
spare modules                   24 (408 cells, 6,227 um2,     132 (2,244 cells, 34,249 um2,
                                1.9% of logic)                2.3% of logic)
decoupling cells                6,117, 65,906 um2, 179.0 pF   22,066, 238,877 um2, 649.3 pF
utilization at the floorplan    67.1% (R18 67.1%)             66.8% (R18 66.7%)
cells after routing, room       77.3% logic, 92.6% with       79.4% logic, 91.8% with
                                decoupling (R18 74.8%)        decoupling (R18 77.9%)
setup slack                     +0.479 ns (R18 +0.543)        +0.030 ns (R18 +0.122)
hold slack                      +0.080 ns (R18 +0.069)        +0.077 ns (R18 +0.034)
workload power                  26.62 mW (R18 26.31)          122.23 mW, partitions in
                                                              (R18 121.19)
static IR drop, VDD and VSS     0.998 and 0.506 mV            3.40 and 3.29 mV (0.28%)
                                (R18 0.535 and 0.386)         (R18 3.49 and 3.30)
clock slew, typical             60 ps (R18 61)                80 ps (R18 82)
global route                    0 over, tightest 103%         0 over, tightest 113%
                                (R18 103%)                    (R18 118%)
clock wire off its rule         0.1 um of one net             21.1 um of three nets at pins
                                                              (R18 0.1 um of one)
==============================  ============================  ============================

The top's worst setup path runs inside the FFT, from a position register
to a twiddle table register of stage 3 (+0.030 ns), and its worst hold path
ends at an address input of a corner-turn macro of channel 1 (+0.077 ns).
The partition's worst setup path runs from ``smp_valid`` into an input
clock gate (+0.479 ns). The partition's power rose by 0.31 mW, mostly in
its clock tree (2.54 mW against 2.27), and the top's own logic by 0.7 mW.
The decoupling cells leak 4 uW in a partition and 15 uW at the top. In the
flat timing the ``capture`` mode's scan-enable group met setup by
+13.567 ns and hold by +0.644 ns (R18 +14.116 and +1.440 ns).

5. Spares and decoupling
========================

The spare check's reports give each module's place. Table 4 gives the
spares by region.

Table 4. Spares by region.

==============  =======  ======  ==========  ==============
Region          Modules  Cells   Area, um2   Worst register
==============  =======  ======  ==========  ==============
band            12       204     3,114       133.1 um
column          12       204     3,114       135.8 um
gap0 to gap3    24       408     6,227       132.2 um
between         24       408     6,227       179.9 um
upper           60       1,020   15,568      185.9 um
recv0 to recv3  12       204     3,114       91.5 um
lane0, lane1    12       204     3,114       98.9 um
==============  =======  ======  ==========  ==============

The worst register of a region is the one farthest from any spare flop,
over 160 um only in the two regions whose modules settle among the logic.

``make decap-budget`` on the record run's power and parasitics gave::

    ssc_chan (x4)    excess 32.4 pC, intrinsic 112.4 pF, decoupling cells 179.0 pF
    lokrum_ssc (x1)  excess 31.1 pC, intrinsic 685.1 pF, decoupling cells 649.5 pF
    die: excess 160.7 pC, needed 2232.0 pF, intrinsic 1134.9 pF, decoupling cells needed 1097.1 pF, placed 1365.7 pF
    die: droop 5.4% with the cells, 11.8% without, 8.3% with half of each macro access in the window

6. Surviving mutants
====================

Release 1.4's sign-off left five mutants alive. The top's 14 (the first
stage of a synchronizer of channel 2's stall-count copy never reset) is now
caught by the bench's ``count_sweep`` run, which reads each channel's EVENTS
copy at the ``pclk`` edges 5 and 6 after an APB reset, with one refused
sample counted (interface datasheet, section 3.9). The other four change
nothing at the ports in functional mode, for the reasons below, which were
worked through from the RTL and are not proved by a tool.

- Top 98 (the read enable ``~we`` of one corner-turn macro stuck at 1): the
  macro model then writes through, so its output changes in write cycles
  only, and the contents do not change. The ``captured`` register loads
  only at the edge after a read, when it still takes the value of the read
  edge, so only a read and a write of the same macro at one edge could show
  it. The FFT reads only complete frames and the corner turn writes only
  incomplete ones, which the assertions ``a_one_access``,
  ``a_read_complete_frame`` and ``a_no_write_while_complete`` check in every
  bench run.
- Partition 10 (``tag3_valid`` never reset): the register then follows
  ``tag2_valid``, which reset holds low, and the interface requires a reset
  of at least two ``clk`` cycles, so an edge inside the reset clears it.
  Before that edge its only effect is one extra load of a bank's
  ``write_data``, which every real write loads again one edge earlier.
- Partition 23 (``block_dump`` never reset): its clock runs only at a strobe
  while ``scan_en`` is low, so the stale value lasts until the first strobe
  after reset, which reloads it in both designs. Until then every reader of
  it is masked by ``more`` or a tag's valid bit, all of which reset clears.
- Partition 94 (bit 1 of ``dumps_open - 1`` stuck at 0): the result differs
  only when the count is decremented from 0 or 3. Every decrement follows
  its own increment, and a third open dump would need a third strobe within
  L + 2 edges of the first (L the sweep length), while strobes are at least
  L + 32 edges apart, so the count stays in 0 to 2. It shows only with
  ``scan_en`` high.

A differential bench outside the repository ran the original and mutated
partition side by side on the nine cases with several start states and
reset pulses with no clock edge: mutants 10, 23 and 94 gave no output
difference in 234 runs, where caught mutants gave thousands.

7. What was not run
===================

- The droop of section 13.3 of the specification is estimated and was not
  measured. Sign-off analyses the static drop only, and no time-resolved
  power trace was made.
- The trials ran one placer seed at one thread count each, and the top's
  outcome at global routing changed with small changes.
- No metal-only change was made on the layouts to use a spare; the revision
  change was simulated on a copy of the synthesized netlist (ID read
  0x4C4B5303 after one buffer input moved) and planted in a copy of the
  final DEF for the spare check's fault.
- The IR figures are estimates with abstract SRAM views, as before.
