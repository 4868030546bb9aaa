.. ============================================================================
.. r20_release_1_6_metal_eco.rst : release 1.6 metal-only mode-rule change
.. ============================================================================

======================================================================
R20 Release 1.6: metal-only change of the mode rule, make signoff
======================================================================

1. What changed
===============

Release 1.6 changes the mode rule of the top's four mode trackers (taps 0
and R-1 are never modes) and steps the ID's revision to 0x03, in the metal
and via layers of release 1.5's routed top alone (specification, section
14). The partition is release 1.5's. The plan was reviewed after the first
trial layouts (design review, section 10).

- ``eco/rtl.patch`` and ``eco/test.patch``: the new rule in the RTL, the
  model, the unit tests and the top bench, a new bench run ``mode_ends``,
  and the two ``reset_alone`` seeds played in one run, so that the bench
  keeps twelve runs.
- ``flow/lokrum_ssc/eco_plan.py`` finds each channel's candidate-valid
  root, the end rule's pin and the tap-1 terms by their logic function, and
  picks the spares. ``flow/lokrum_ssc/metal_eco.tcl`` rewires them on
  release 1.5's final top, destroys the wires of the 43 touched nets and
  routes them with every other net held.
- ``signoff/lokrum_ssc_eco.toml`` with a frozen table on release 1.5's
  final top DEF and the goals cells added, removed, moved and resized 0 and
  nets rerouted 43.
- ``make check-masks`` (new) compares the two releases' top GDS layer by
  layer; the spare check takes the list of used spares.

2. Trials
=========

Each trial ran the ECO stage on release 1.5's final top in the working
build, in about two minutes, of which the detailed route took 2 to 5 s.
Table 1 gives them. The slack is the flow's own, on the stage's extracted
parasitics with the sign-off constraints.

Table 1. ECO trials.

=====  ==========================================  =========================  ===========================
Trial  Plan                                        Worst setup (slow)         Result
=====  ==========================================  =========================  ===========================
E1     valid' from the element-1 load enable       -0.534 ns, channel 2's     missed
       (which includes valid) and first beat,      window register; -0.19 ns
       spares in one module nearest the root       channel 3
E2     multiplexer on the root's valid net,        -0.304 ns, channel 2       missed
       element-1 decode after its buffers
E3     element-1 decode in its first, inverted     +0.031 ns (the FFT);       44 nets changed: the router
       form, two nor2 gates, each spare nearest    channel 2 +0.07 ns         moved one neighbour's via
       to the drivers of its inputs                                           by a track
E4     as E3, every other net held as special      +0.030 ns (the FFT);       43 nets changed, release's
       while the router runs                       channel 2 +0.05 ns         stage
=====  ==========================================  =========================  ===========================

In E1 and E2 the tap-1 term reached the spares late: the element-1 decode
of the profile's beat assembly runs through a chain of inverters with slews
of 0.6 to 1.1 ns, and a nor2_1 that drove 100 um more of wire added 0.4 ns.
E3 takes the decode's first, inverted net and places each gate by its own
inputs. In E3 the frozen comparison counted 44 rerouted nets where the plan
has 43. The extra net, ``_005515_``, had its Via4 moved by one 0.42 um
track beside the rerouted ``_001293_``, and putting its old wire back gave
a Metal4 spacing fault. E4 holds every other net as a special net during
the route, which the router treats as fixed shapes, and clears the flag
after it.

The first patched RTL dropped the end rule from the candidate's data. The
layout's equivalence check then ended undecided after 1,473 s (145 compare
points, suspects in the entries' stored power), since the layout's
multiplexers still take the end rule. With the steering kept in the patch
it proved the layout equal in 78 s.

3. What was run
===============

In the working build (release 1.5's build of commit a7349d2 copied), the
partition's sign-off gave SIGNOFF PASS (30 passed, record 17 of 17). The
top's sign-off on E3's layout ended in SIGNOFF FAIL on three checks: the
bench had 13 runs where the tool allows 12, the levels check found no run
of the partition's own on its GDS, and the record had no row yet. Every
other check passed, DRC (4,109 s) and LVS among them. The bench was then
fitted into twelve runs and the ECO stage made to hold the other nets.
Every own check passed on E3's layouts: reset from unknown, scan shift
(24 chains, 1,904 shifts), scan capture and its faults, TopMetal2 spacing
on DEF and GDS, the gating proof, the spare check and its faults, flat
timing (+0.031 / +0.075 ns), the floorplan rules and the hand-off
constraints.

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean clone of commit
a9a5741 with an empty build folder at eight threads, in 93 minutes. It
built release 1.5's layouts of both levels from the RTL to GDS, the patched
sources, their synthesis and the ECO stage (E4's plan), ran the whole
sign-off of the partition and then of the changed top, the project's own
checks on the changed layouts and the mask check with its faults, and
ended with exit 0. After the record commit d37f585, which adds the changed
top's figures to ``runs/signoff.csv``, the sign-off command ran with
``--release`` at both levels on the same build. The release run of the top
emptied its folder before the record run's report of the top had been
copied, so that report was not kept; its figures are in ``runs/signoff.csv``
and its verdict line below. Continuous integration (``.ci/run``) passed on a
clean clone of commit a9a5741 with an empty home folder in 1,818 s, beside
the record run, and on a clean clone of the release commit d37f585, whose CI
runs the ECO's checks beside the own checks, in 1,866 s, beside the release
runs, and on a clean clone of commit 56859b5 (documents after the release)
in 1,528 s with the machine otherwise idle. After the comments-only commit
to the planner, and again after commit 680edef (the planner reads the
netlist with the top's existing reader and the stage drops a redundant
search), the ECO stage ran again in the working build, whose release 1.5
top is byte for byte the release build's: each time its 8_eco and final
DEFs were byte for byte the release build's, and the planner still failed on
the netlist copy with a buffer added on an edited gate. The hand-off views (``make eco-handoff``, 23 files) were built from
the release build, and the withdrawn-macro check passed on them, the
patched top's netlist and the changed top's DEF and GDS.

A first ``make signoff --record`` on commit 91ba711, whose ECO stage did not
yet hold the other nets, was stopped in the partition's DRC once E3's 44th
net was found, as was a CI run on the same commit.

4. Result
=========

The verdict lines of the ``--record`` run were::

    SIGNOFF PASS ssc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lokrum_ssc_eco: 31 passed; not applicable: rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc_eco: 32 passed; not applicable: rebuilt, faults

The release run of the top passed its record (17 of 17 figures), its goals
(9 of 9, nets rerouted 43 among them), DRC (590 rules of the kit's deck) and
LVS. Its static drop was 3.40 mV (0.28%) on VDD and 3.29 mV (0.27%) on VSS,
and its clock slew 80 ps, as in release 1.5. Of the top's drawn mutants,
three fell in the patched mode tracker and the bench caught all three; none
fell in the end rule's steering of the candidate's data (design review
R16-6). The one survivor is 98, in the SRAM wrapper, as in release 1.5.

The frozen comparison with release 1.5's final top DEF passed all 11 items
(base layers, placement, pins, pin order, ports, outline, clock tree and
TopVia1, TopMetal1, TopVia2, TopMetal2 wires), with cells added, removed,
resized and moved 0 and nets rerouted 43. The mask check listed the
changed layers::

    masks: changed layers: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    masks: PASS: every changed layer is in the plan

and failed as it must on a copy with one logic cell moved by a site
(``front-end layers changed: Activ.drawing (1/0), GatPoly.drawing (5/0),
...``) and on one with a TopMetal1 square.

5. Figures
==========

Table 2 compares release 1.5's top (R19) with release 1.6's (R20).

Table 2. Release 1.5 and 1.6 tops.

=======================================  =======================  =======================
Figure                                   Release 1.5 (R19)        Release 1.6 (R20)
=======================================  =======================  =======================
Setup slack, sign-off (slow)             +0.0301 ns               +0.0299 ns
Hold slack, sign-off (fast)              +0.077 ns                +0.077 ns
Flat setup / hold, ``func``              +0.030 / +0.075 ns       +0.030 / +0.075 ns
Worst setup through the roots, ch. 0-3   0.81 0.51 0.24 0.70 ns   0.62 0.09 0.05 0.69 ns
Worst hold through the roots, ch. 0-3    0.35 0.46 0.42 0.55 ns   0.36 0.47 0.43 0.56 ns
Workload power, whole design             122.231 mW               122.234 mW
IR sum per rail at u_chan1               3.616 / 2.992 mV         3.616 / 2.992 mV
Cells, spares used                       0                        8 (6 modules)
Nets rerouted                            n/a                      43
Wire length                              5,097,094 um             5,099,409 um
Mask layers changed                      n/a                      Metal1-5, Via1-4
=======================================  =======================  =======================

The slack through the roots comes from the ECO stage's timing on its
extracted parasitics with the sign-off constraints (R19's column from the
same script on release 1.5's final top); the other timing figures are
sign-off's.

6. What failed or was not run
=============================

- E1, E2 and E3 missed (Table 1), and the first patched RTL could not be
  proved equal to the layout (section 2).
- The working build's sign-off of the top failed on its bench's thirteen
  runs, on the levels check (the partition's run in the same folder had
  been started two seconds earlier and had emptied it) and on the missing
  record; all three were answered before the record run.
- The record run's report folder of the top was emptied by the release run
  before it was kept.
- The timing of the changed paths before the change is the flow's own, not
  sign-off's; sign-off judged the whole level.
- No test patterns were generated, and no silicon was changed.
- The hand-off views of release 1.6 (``make eco-handoff``) were built from
  the release build; the integration datasheet's generated tables were
  checked against the changed top in the working build and matched.
