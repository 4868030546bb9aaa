.. ============================================================================
.. r15_clock_gating.rst : clock gating, feed points and the north edge
.. ============================================================================

=====================================================================
R15 Clock gating throughout, analysed feed points and the north edge
=====================================================================

1. What was changed
===================

The per-instance power of release 1.1 (run record R14) showed enable flops
that held their value for many cycles clocked on every edge, 4.25 mW of them
at the top and 0.81 mW in each partition, and a clock tree that took 37% of
the top's own power. Release 1.2 gates every enable group of both levels
that pays for a gate, analyses the static drop from the supplies' real feed
points, and keeps every clock net on the tree's spacing rule at the top's
north edge. The changes, each with its own commit, were:

- Gating plan (specification, section 6.3), reviewed before the RTL changed
  (design review, section 6, findings C-1 to C-12). A group is gated from
  4 flops at a duty of at most one half, the break-even size derived from
  the measured power of flops and gates.
- RTL (specification, section 12). The partition gains 7 gates over 91
  flops (900a49c), the top 88 gates over 1,128 flops, the dump receivers'
  capture registers and the Gray counts included (4a21692).
- The partition's clock tree is built of buf_2 and buf_4 under one buf_8
  root (54f2d4c).
- Feed points for the sign-off IR analysis, written from the final layouts
  by ``flow/feed_points.py`` (81d92dd).
- The partition's clock pin stands alone, 0.8 um wide, with no pin and no
  cell within 10 um, and the partition's abstract keeps its real shapes
  within 10 um of its edge (6cfd9da and the two commits before it). The
  top's corridor mouths and macro pair corners take cells at a lower
  density, Metal2 is offered at 0.75 to the global route (6ddb19f), and a
  Metal5 keep-out lies over the top 9 um of each macro pair (b0fa00a).

2. Attempts
===========

Power was measured by the sign-off command's power check on each attempt's
final layout, laid out at eight threads. Table 1 gives the attempts at the
power goals.

Table 1. Attempts at the power goals.

====  ===================================  ===========  ====================================
Try   Change                               Power        Finding
====  ===================================  ===========  ====================================
P1    partition RTL gated (7 gates, 91     26.92 mW     flops 6.28 to 5.78 mW, but the
      flops)                                            clock tree rose from 2.66 to 2.73
                                                        mW, so still over 26.8 mW
P2    partition tree of buf_2 and buf_4    26.28 mW     clock tree 2.09 mW, setup +0.545,
      under one buf_8 root                              hold +0.084 ns
T1    top RTL gated (88 gates, 1,128       15.51 mW     the top's own logic, from 22.39 mW
      flops)                               (own)
====  ===================================  ===========  ====================================

With buf_8 and buf_16 offered, the tree builder built the gated subtrees of
the partition's sign tree and accumulators of them, and the first sign tree
stage alone took 0.80 mW in 101 buffers. Built of the two smallest buffers
the tree has about 8% more buffers and 0.17 ns more insertion delay, and
takes 0.64 mW less. The top's tree was left as it was, since the top met its
goal with room. The final layouts (run record R16) differ from P2 and T1 by
the north edge changes below.

The top's global route was judged at each attempt of Table 2, each run to
global route at eight threads in about two minutes.

Table 2. Attempts at the top's global route.

====  ===================================  =======  ========  ====================================
Try   Change                               Netlist  Rules     Finding
                                                    given up
====  ===================================  =======  ========  ====================================
N0    release 1.1 (R14)                    1.1      4         the leaf nets of the partitions'
                                                              clock pins; tightest 111% at
                                                              (4,262, 1,109) um
N1    partition clock pin alone on         1.1      4         the pin's gcell had one track, the
      Metal4, 4.8 um clear, then 30 um                        abstract closing every layer up to
                                                              the partition's edge
N2    pin 2.4 um wide, then 4.8 um         1.1      4         no change, the same closed abstract
N3    abstract keeps the shapes within     1.1      1         P1's pin gcell had two tracks
      10 um of the edge, pin 2.4 um
N4    the same, pin 0.8 um                 1.1      0         tightest 112% at (1,080, 1,152) um
N5    gated netlists                       1.2      3         the partition's port buffers and
                                                              pin wires crowded the pin's gcell
N6    no pin and no cell within 10 um of   1.2      0         one edge over where the corridor
      the clock pin, 12 um deep                               over P2 and P3 opens into the top
                                                              region, at (4,025, 1,138) um
N7    corridor mouths filled to 50%        1.2      0         one edge over beside the top corner
                                                              of macro pair 2, at (2,973, 778)
                                                              um; Metal4 at 0.95, Metal2 at 0.75
                                                              or a placement route target of
                                                              0.85 or 0.80 alone left or moved it
N8    pair corners filled to 60% over      1.2      0         no edge over, tightest 111% at
      60 um, and Metal2 at 0.75                               (4,306, 1,123) um
N9    N8 with the Metal5 keep-out below    1.2      0         no edge over, tightest 116% at
                                                              (4,320, 1,152) um, the receiver
                                                              region over P2 (this layout)
====  ===================================  =======  ========  ====================================

The cause at the north edge was the partition's clock pin. Its abstract
closed every layer over the whole partition, so the top's clock wire could
reach the pin only through the one track that the pin's gcell kept, where
the tree's rule of double spacing needs three. The router took the rule off
the four nets to the partitions' clock pins. With the edge shapes in the
abstract and the pin cleared, those nets keep their rule. The gated netlist
then left single edges over at the two corners where buses turn down into
the top region, which the density caps there removed.

Detailed routing of N8 gave up the rule on 78.8 um of 12 clock nets at 15
places (release 1.1: 105.7 um of 3 nets in its final layout), nearly all on
Metal5 along the top edge of macro pair 1, where the wires wove between the
vias down to the last macro straps. A Metal5 keep-out over the top 9 um of
each pair and its halo (N9) left 0.7 um of 2 nets in the detailed route and
3.7 um of 3 nets at one place after the ECO stage's reroute, all within
15 um of a pin of the net. Drawn in the floorplan the keep-out stopped the
grid's channel repair, so it is drawn at placement. The router reports 58
overlaps of the keep-out with supply wires, which it does not count, and
sign-off's routing check finds no short.

The tightest area of the final global route is 116% of what detailed
routing can fill, against 111% in release 1.1, now in the receiver region
over P2 rather than over P2's pins. Release 1.1 reached its 111% only by
taking the rule off four clock nets. No edge is over capacity in either.

3. Before and after
===================

Before is the whole ``make signoff`` of release 1.1 (run record R14, commit
d787298), after the one of this layout (run record R16, commit b0fa00a),
both from the sign-off command's per-instance power on the workload at the
typical corner. Table 3 gives the power by class.

Table 3. Workload power by class, mW.

=====================  ===========  ===========  ===========  ===========
Class                  Partition    Partition    Top own      Top own
                       before       after        before       after
=====================  ===========  ===========  ===========  ===========
SRAM macros            14.27        14.27        0.02         0.02
flip-flops             6.28         5.75         10.52        4.85
clock tree buffers     2.66         1.95         8.36         6.22
other logic            4.00         3.99         3.12         2.86
clock gates            0.13         0.13         0.37         0.55
total                  27.34        26.09        22.39        14.50
whole design                                     131.74       118.86
=====================  ===========  ===========  ===========  ===========

Tables 4 and 5 give the logic by unit, flip-flops, gates and logic cells
together, without the SRAM macros and the clock tree. The unattributed logic
is the flattened logic whose cell names name no unit.

Table 4. Workload power of the partition's logic by unit, mW.

==========================  ======  ======
Unit                        Before  After
==========================  ======  ======
``u_tree``                  3.32    3.27
``u_accumulator``           1.45    1.43
``u_sequencer``             0.47    0.42
``u_input``                 0.42    0.33
``u_code``                  0.34    0.03
``u_window``                0.29    0.29
``u_output``                0.08    0.08
``u_block``                 0.04    0.04
unattributed logic          4.00    3.99
total                       10.41   9.88
==========================  ======  ======

Table 5. Workload power of the top's own logic by unit, mW.

==========================  ======  ======
Unit                        Before  After
==========================  ======  ======
``u_apb``                   2.77    1.86
``u_receiver`` (4)          1.66    0.42
``u_modes`` (4)             1.56    0.26
``u_fft``                   1.23    0.90
``u_corner_turn``           1.11    0.64
``u_report``                1.08    0.53
``u_profile`` (4)           0.97    0.55
``u_bin_power``             0.44    0.17
``u_reset``                 0.07    0.07
unattributed logic          3.12    2.86
total                       14.01   8.26
==========================  ======  ======

The gates added and the flops behind them are given in Table 6.

Table 6. Clock gates.

==============  ===========  ===========  ==================
Level           Gates        Gates        Flops moved off
                before       after        the free clock
==============  ===========  ===========  ==================
``ssc_chan``    43           50           91 of 2,622
``lokrum_ssc``  189          277          1,128 of 14,040
==============  ===========  ===========  ==================

The clock tree took 2.66 mW of the partition and 8.36 mW of the top before,
and 1.95 and 6.22 mW after. In the partition the smaller buffers gave most
of the saving, and at the top the buffers behind the new gates, which are
still while their gates are closed.

The worst path of each class is given in Table 7 for the top and in Table 8
for the partition, at the slow corner for setup and recovery and the fast
corner for hold and removal, mode ``func``.

Table 7. Worst paths of the top.

========  =====================================  ========  ========
Class     Path after                             Before    After
========  =====================================  ========  ========
setup     square to sum in the profile power     +0.249    +0.083
          of channel 3 (before: profile power
          to the mode tracker of channel 2)
recovery  core release flop to a Gray count      +1.915    +2.662
          (before: to ``u_fft``)
removal   receiver release flop to its           +0.253    +0.207
          ``dshift``
hold      held data into macro 1 of channel 3    +0.042    +0.081
          (before: delay line into macro 0 of
          channel 1)
========  =====================================  ========  ========

Table 8. Worst paths of the partition.

================  =====================================  ========  ========
Class             Path after                             Before    After
================  =====================================  ========  ========
setup (gating)    ``smp_valid`` to an input clock gate   +0.528    +0.478
recovery          ``rst_n`` to ``u_input``               +3.358    +3.388
removal           ``rst_n`` to ``u_output``              +0.092    +0.105
hold              bank access into bank 1                +0.068    +0.081
================  =====================================  ========  ========

The top's setup fell by 0.17 ns. Its worst path now runs between two gated
registers of the profile power pipeline, whose gates stand apart in the
tree. It meets the period with 0.083 ns to spare.

The static drop of each level is given in Table 9. Before, each level was
fed over its whole supply pins. After, the top is fed at both ends of every
TopMetal2 strap, and each partition where those straps cross its TopMetal1
pins (specification, section 9.3). The feed-point analysis of release 1.1's
layouts gave 3.79 mV on VDD and 3.78 mV on VSS at the top.

Table 9. Static IR drop.

==============  ====  ====================  ====================  ============================
Level           Rail  Before (pins)         After (feed points)   Worst cell after
==============  ====  ====================  ====================  ============================
``lokrum_ssc``  VDD   0.89 mV (0.074%)      3.24 mV (0.27%)       clock buffer in pair 1's
                                                                  gap at (2,159, 272) um
``lokrum_ssc``  VSS   0.89 mV (0.074%)      3.13 mV (0.26%)       the same gap
``ssc_chan``    VDD   0.80 mV (0.066%)      0.45 mV (0.037%)      column of logic
``ssc_chan``    VSS   0.80 mV (0.066%)      0.46 mV (0.038%)      column of logic
==============  ====  ====================  ====================  ============================

Both levels stay well inside their 1.5% (18 mV) share. The partition's drop
fell with its power, and the top's rose because its straps are now fed at
their ends.

4. Checks of the gating
=======================

``make equiv-release`` proved the synthesized netlist of each level equal to
release 1.1's RTL from both resets, with each gate read as its registers'
enable, in 7 s for the partition and 70 s for the top (the dump receivers
boxed on both sides). A copy of the partition whose index gate lacked its
idle clear was not equivalent. ``make check-gating`` proved the gated dump
receiver against release 1.1's by k-induction on the partition's idle-zero
premise, and fails with ``arrive_valid`` taken off its gate or with the
premise removed. The benches, coverage, mutants, the reset from an unknown
state and the scan shift ran in the whole sign-off (run record R16).

The feed-point script ``flow/feed_points.py`` checks that every point lies
on a wire of its net and that every crossing holds a via. It was seen to fail
on four spoiled copies of release 1.1's final DEFs: a partition VDD strap
moved 5 um east, a top VDD strap moved 20 um north, a partition wire moved
with its pin left in place, and a partition DEF cut short. Rerun on the
final DEFs of R16, it wrote both sources files unchanged.

5. What was not run
===================

No other placer seed was run. The duties of the gated groups come from the
workload of release 1.1. The gates hold open in scan capture, so the gates'
conditions are observed in capture only through their other loads, and no
test pattern generation was run. The top's tree was not rebuilt of smaller
buffers. The receivers' idle-zero premise is asserted in both benches and
assumed in the receiver's proof, but not proved on the partition.
