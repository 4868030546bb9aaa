.. ============================================================================
.. README.rst : table of layout and sign-off runs
.. ============================================================================

=======
Runs
=======

Each run that decided something has a record in this folder. Table 1 gives
the figures of every run at the last stage it reached, at the slow corner for
setup and the fast corner for hold. Areas are die areas.

Table 1. Runs.

=====  ==========  ==============  ========  ========  ========  =========  =====  ==========
Run    Level       Stage reached   WNS (ns)  TNS (ns)  Hold      Overflow   DRC    Area (mm2)
                                                       (ns)      (edges)
=====  ==========  ==============  ========  ========  ========  =========  =====  ==========
R01    ssc_chan    synthesis       +0.249    0         n/a       n/a        n/a    n/a
R02    ssc_chan    global route    +0.568    0         +0.075    0          n/a    0.801
R02    lokrum_ssc  placement       +0.127    0         n/a       n/a        n/a    6.950
R04    ssc_chan    sign-off        +0.514    0         +0.046    0          0      0.794
R04    lokrum_ssc  global route    -0.239    -4.273    -1.242    2,763      n/a    6.915
R05    lokrum_ssc  global route    -0.026    -0.055    +0.100    39         n/a    6.915
R06    lokrum_ssc  sign-off        -0.020    -0.020    +0.020    39         0      6.915
R07    lokrum_ssc  sign-off        -0.014    -0.014    +0.020    39         0      6.915
R08    lokrum_ssc  sign-off        +0.014    0         +0.020    39         0      6.915
R09    ssc_chan    sign-off        +0.514    0         +0.046    0          0      0.794
R09    lokrum_ssc  sign-off        +0.014    0         +0.020    39         0      6.915
R10    ssc_chan    final layout    +0.537    0         +0.052    0          0      0.770
R10    lokrum_ssc  final layout    +0.004    0         +0.086    0          0      6.929
R11    ssc_chan    sign-off        +0.495    0         +0.040    0          0      0.770
R11    lokrum_ssc  sign-off        +0.004    0         +0.086    0          0      6.929
R12    ssc_chan    sign-off        +0.495    0         +0.040    0          0      0.770
R12    lokrum_ssc  sign-off        +0.004    0         +0.086    0          0      6.929
R13    ssc_chan    sign-off        +0.528    0         +0.068    0          0      0.770
R13    lokrum_ssc  sign-off, DRC   +0.249    0         +0.042    0          n/a    6.929
                   cut off
R14    ssc_chan    sign-off        +0.528    0         +0.068    0          0      0.770
R14    lokrum_ssc  sign-off        +0.249    0         +0.042    0          0      6.929
R15    ssc_chan    final layout    +0.575    0         +0.085    0          0      0.770
R15    lokrum_ssc  final layout    +0.082    0         +0.062    0          0      6.929
R16    ssc_chan    sign-off        +0.478    0         +0.081    0          0      0.770
R16    lokrum_ssc  sign-off        +0.083    0         +0.080    0          0      6.929
R17    lokrum_ssc  ECO sign-off,   +0.083    0         +0.080    0          n/a    6.929
                   first (FAIL)
R17    ssc_chan    ECO sign-off    +0.478    0         +0.080    0          0      0.770
R17    lokrum_ssc  ECO sign-off    +0.083    0         +0.080    0          0      6.929
R18    ssc_chan    global route,   +0.572    0         +0.087    1          n/a    0.733
                   trial A
R18    lokrum_ssc  global route,   -0.149    n/a       +0.060    2          n/a    6.588
                   trial T1
R18    lokrum_ssc  global route,   +0.083    n/a       +0.035    2          n/a    6.599
                   trial T2
R18    lokrum_ssc  global route,   -0.853    n/a       -0.068    2          n/a    6.588
                   trial T3
R18    lokrum_ssc  global route,   -0.454    n/a       -0.027    2          n/a    6.599
                   trial T4
R18    lokrum_ssc  clock tree,     n/a       n/a       n/a       n/a        n/a    6.599
                   trial T5
R18    lokrum_ssc  global route,   -0.249    n/a       +0.053    3          n/a    6.600
                   trial T6
R18    lokrum_ssc  global route,   -0.049    n/a       +0.031    3          n/a    6.599
                   trial T8
R18    ssc_chan    sign-off,       +0.543    0         +0.069    0          0      0.741
                   working
                   build (FAIL)
R18    ssc_chan    sign-off        +0.543    0         +0.069    0          0      0.741
R18    lokrum_ssc  sign-off        +0.122    0         +0.034    0          0      6.600
R19    ssc_chan    global route,   n/a       n/a       n/a       1          n/a    0.741
                   trial P1
R19    ssc_chan    final layout,   +0.585    0         +0.079    0          0      0.741
                   trial P4
R19    lokrum_ssc  final layout,   +0.053    0         +0.085    0          0      6.600
                   trial T1
R19    lokrum_ssc  global route,   n/a       n/a       n/a       1          n/a    6.600
                   trial T2
R19    lokrum_ssc  clock tree,     n/a       n/a       n/a       n/a        n/a    6.600
                   trial T3
R19    lokrum_ssc  global route,   +0.020    n/a       +0.033    0          n/a    6.600
                   trial T4
R19    lokrum_ssc  global route,   -0.048    n/a       n/a       1          n/a    6.600
                   trial T5
R19    lokrum_ssc  global route,   +0.296    n/a       +0.024    6          n/a    6.600
                   trial T6
R19    lokrum_ssc  final layout,   +0.066    0         +0.060    0          0      6.600
                   trial T7
R19    lokrum_ssc  final layout,   +0.127    0         +0.059    0          0      6.600
                   trial T8
R19    lokrum_ssc  final layout,   +0.050    0         +0.055    0          0      6.600
                   trial T9
R19    lokrum_ssc  final layout,   -0.139    -0.752    -0.041    0          0      6.600
                   trial T10
R19    lokrum_ssc  global route,   -0.021    n/a       +0.004    5          n/a    6.600
                   trial T11
R19    lokrum_ssc  global route,   -0.142    n/a       +0.023    3          n/a    6.600
                   trial T12
R19    lokrum_ssc  global route,   +0.166    n/a       +0.037    5          n/a    6.600
                   trial T13
R19    lokrum_ssc  global route,   -0.071    n/a       +0.048    2          n/a    6.600
                   trial T14
R19    lokrum_ssc  final layout,   +0.030    0         +0.075    0          0      6.600
                   trial T15
R19    ssc_chan    sign-off,       n/a       n/a       n/a       0          n/a    0.741
                   trial P3
                   (FAIL)
R19    ssc_chan    sign-off        +0.479    0         +0.080    0          0      0.741
R19    lokrum_ssc  sign-off        +0.030    0         +0.077    0          0      6.600
R20    lokrum_ssc  ECO, trial E1   -0.534    -4.324    +0.075    n/a        0      6.600
R20    lokrum_ssc  ECO, trial E2   -0.304    -1.746    +0.075    n/a        0      6.600
R20    lokrum_ssc  ECO, trial E3   +0.031    0         +0.075    n/a        0      6.600
R20    lokrum_ssc  ECO sign-off,   +0.031    0         +0.077    n/a        0      6.600
                   working
                   build (FAIL)
R20    ssc_chan    sign-off        +0.479    0         +0.080    0          0      0.741
R20    lokrum_ssc  ECO sign-off    +0.030    0         +0.077    n/a        0      6.600
R21    lokrum_ssc  clock tree,     n/a       n/a       n/a       n/a        n/a    6.600
                   layout L1
                   (stopped)
R21    lokrum_ssc  final layout,   +0.119    0         +0.071    0          0      6.600
                   layout L2
R21    ssc_chan    sign-off,       +0.479    0         +0.080    0          0      0.741
                   working build
R21    ssc_chan    sign-off        +0.479    0         +0.080    0          0      0.741
R21    lokrum_ssc  sign-off        +0.119    0         +0.087    0          0      6.600
R22    ssc_chan    final layout,   +0.585    0         +0.079    0          0      0.741
                   CI (two runs)
R22    lokrum_ssc  final layout,   +0.119    0         +0.071    0          0      6.600
                   CI (two runs)
=====  ==========  ==============  ========  ========  ========  =========  =====  ==========

For the top the DRC column gives the router's violations up to R08. The kit's
DRC deck found no marker in R07 (the layout before the ECO stage) and in R09
(the final layout of R08). R10 is the floorplan at four to one, with the
flow's own final timing; R11 is its whole sign-off, in which the kit's deck
found no marker at either level.

The top's row in R04 is the global route of commit dc17de2 at 63%
utilization, before its detailed route; its hold figure comes from clock nets
detoured around the overflow and is not a sign-off figure.

R13 is the Metal5 grid with planned macro clocks and reset release, signed
off on commit ea850cd; the top's run was cut off in its DRC deck by a stop of
the machine. R14 is the whole ``make signoff`` of the same layout from a
clean checkout of commit d787298 and the release bars on it (release 1.1).

R15 is the clock gating of both levels, the analysed feed points and the
top's north edge, with the flow's own final timing of its last attempt and
the router's violations. R16 is the whole ``make signoff`` of that layout
from a clean checkout of commit b0fa00a with ``--record``, and the release
bars on it (release 1.2).

R17 is release 1.3, the ECO on R16's layouts (clock gates' test enable from
``scan_en`` alone and the ID's revision), signed off in a whole ``make
signoff`` of commit 4ad1618 from a clean checkout with ``--record``, and the
release bars on it. Its overflow column is the ECO's incremental global
route. Its first top row is the failed first sign-off of the ECO on the
working build, without DRC (run record R17, section 7).

R18 is release 1.4, the strip brought to 6.6 mm2. Its trial rows give the
flow's figures after global routing, on release 1.3's netlists, for the
outlines that the flow stopped at an edge over capacity; their TNS was not
kept. Trial T5 stopped in the clock tree, and trial T7's layout is the
release layout of the last two rows. The failed partition row is the first
sign-off of that layout on the working build, whose IR check found a feed
point on no wire (run record R18, section 2); the release rows are the whole ``make signoff`` of commit
4874ad9 from a clean checkout with ``--record`` (run record R18).

R19 is release 1.5, spare modules, revision cells and decoupling on release
1.4's outline. Its trial rows give the flow's figures at the last stage that
each trial reached, after global routing for those that the flow stopped at
an edge over capacity, whose TNS was not kept. Trial T3 stopped in the
clock tree. Trials P4 and T15 are the release layouts of the last two rows,
which are the whole ``make signoff`` of commit c2fa17e from a clean
checkout with ``--record`` (run record R19). The failed partition row is
the sign-off of trial P3's layout, whose checks could not read a net and a
cell of one name. Three earlier ``make signoff`` runs were stopped, in the
layout twice and once after the partition's sign-off, and a CI run failed
in its flow stage check; they have no row, and run record R19, section 3
gives each.

R20 is release 1.6, the metal-only change of the mode rule on R19's top.
Its trial rows give the ECO stage's own timing on its extracted parasitics;
the stage runs no global route of its own beyond the incremental one, so
the overflow column does not apply. Trial E4, which holds every other net
while the router runs, is the release layout of the last row. The failed
top row is the sign-off of trial E3's layout on the working build (bench
runs, levels and record). The last two rows are the whole ``make signoff``
of commit a9a5741 from a clean checkout with ``--record`` (run record R20);
a first such run on commit 91ba711 was stopped in the partition's DRC and
has no row.

R21 is release 1.7, the top laid out again with the capture and count-copy
repairs. Layout L1 stopped in the clock tree, before its global route;
layout L2 is the release layout of the last two rows, which are the whole
``make signoff`` of commit 7d4fe3a from a clean checkout with ``--record``
(run record R21). The working-build row is the partition's sign-off on the
same layouts before that run.

R22 is continuous integration on clean clones of commits 9047901 and
897dd3c, whose layouts of release 1.7 came out with the same figures. Its
record gives the run time before and after the own checks were run side
by side.
