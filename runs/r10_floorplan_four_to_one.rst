.. ============================================================================
.. r10_floorplan_four_to_one.rst : attempts at a four-to-one outline
.. ============================================================================

=================================================
R10 Floorplan at four to one: the attempts
=================================================

1. Aim
======

The strip of R08 was 6.2 times as long as it was tall, against about four
times in the requirements, because a bank lying flat fixed the partition's
width. The aim was a die between 3.6 and 4.4 times as long as tall, under
7 mm2, at 63% utilization in both levels, with plain channels of at most
30 um and a global route of the top without overflow (specification,
section 8).

2. Partition
============

The banks were turned upright (R90 on the west, MXR90 on the east), pins
facing the column between them, and the partition became 699.84 x 1,099.98 um
at 63.1%. The first route overflowed 2 gcell edges next to the west bank's
pins, where the halo of 4.80 um now lay along the pin edge; a halo of 7.68 um
there gave 4 edges on the vertical layers, which were half full while Metal5
was a tenth full. Offering 55% of Metal2 and 90% of Metal4 to the global
router, since the data now flow north, ended with none. The TopMetal1 straps,
offset so that a VDD strap crosses each bank's periphery supply pins, land
272 via stacks on each rail of each bank.

3. Top
======

Every attempt of Table 1 kept the partition above and 63% utilization.
Overflow is counted in gcell edges over capacity at the end of the top's
global route (flow stage 5_route).

.. list-table:: Table 1. Attempts at the top, in order.
   :header-rows: 1
   :widths: 5 40 13 42

   * - No.
     - Floorplan
     - Overflow
     - Cause found in the congestion map
   * - 1
     - macros lying flat in two columns of face-to-face pairs, 600 um between them, logic free to fill the band above the partitions
     - 967 edges
     - the pair gaps open only towards the centre, the 30 um channel beside each column, and the FFT's last stage and the APB registers placed over P2/P3 and P0/P1
   * - 2
     - receiver, profile power and modes held in the band above each partition
     - 83,586 edges
     - 1,650 nets cross from the bands into the centre: each mode tracker hands its eight entries to the report logic in parallel
   * - 3
     - receiver and profile power in the bands
     - 2,170 edges
     - the profile datapath crowds the bands' inner ends
   * - 4
     - logic strips of 130 um beside the columns
     - 2,400 edges
     - the strips fill with logic and carry the vertical flow as well
   * - 5
     - corridor closed to cells but over each partition's pins, all other logic in the centre
     - 170 edges
     - the pair gaps' mouths towards the centre
   * - 6
     - as 5, gaps of 90 um
     - 439 edges
     - the same mouths and the channel beside P1
   * - 7
     - macros upright in four pairs whose gaps open north, 100 um gaps
     - 8 edges
     - in the gaps, at the height of the macros' address pins
   * - 8
     - as 7, a 30 um strip for wires down each gap, no other cells in the sample openings, the channels beside P1 and P2 up to the corridor, receivers in the corridor's lower 70 um, rows cut under hard blockages
     - 1 to 12 edges
     - edges that the incremental reroute after the repair at global route leaves; the first route of the same placement had none
   * - 9
     - as 8, all nets routed again after the repair
     - 0 edges
     - none

Attempt 9 is the floorplan of section 8 of the specification. Its die is
5,439.36 x 1,273.86 um, 4.27 : 1 and 6.929 mm2, at 63.0% (the logic between
the pairs was narrowed by 34.56 um from attempt 8, after the receivers'
regions were widened to 420 um and the top's utilization read 61.7%).

Attempts 8 and 9 cut the rows, and with them the Metal1 rails and the
TopMetal1 via stacks, under every hard blockage. Before that, a strap pair
crossing a gap's routing strip dropped a via stack at each row, every
3.78 um, down the middle of the strip.

4. Timing through the flow
==========================

Attempt 9 still failed sign-off in two classes, which the layout then
mended in the flow, not by hand:

- removal of ``rst_n`` at the reset synchronizers in shift at the fast corner,
  -0.002 ns on 2 endpoints. Shift bypasses the synchronizers, and the
  functional constraints that the flow reads leave the resets' hold side out.
  The flow now times the resets' removal as shift does (``shift_reset_ports``);
- clock slew at the receivers' registers, 449 ps against 150 ps at the
  typical corner on 79 pins. The tree's buffers had no site along the cell-free
  corridor and were legalized at the edge of the top region, up to 1.3 mm from
  the receivers. A lane of two rows along the corridor, above the partitions'
  halo, now takes them.

The flow's own timing of the final floorplan (placement estimates, then the
open extractor with sign-off's scaling of 1.12 and 0.88) is given in Table 2.
The ECO stage took four rounds and added 1,140 cells.

Table 2. Top timing by stage, final floorplan.

==========  ==============  ==============
Stage       Setup (ns)      Hold (ns)
==========  ==============  ==============
3_place     +0.328          before the tree
4_cts       +0.147          +0.100
5_route     -0.426          -0.062
6_1_eco     +0.004          +0.086
7_final     +0.004          +0.086
==========  ==============  ==============

At global route the worst setup path ran from
``g_channel[1].u_receiver.word_i[8]`` into the profile power's squarer
(``square_re[29]``, -0.426 ns), and the worst hold path was the removal of
``presetn`` at ``u_reset.apb_sync`` (-0.062 ns). After the ECO the worst
setup path is a macro read into its capture register
(``u_corner_turn.g_channel[0].g_macro[0].captured[35]``, +0.004 ns, a
single-cycle path, first written here as a path of two cycles, see R13) and
hold is +0.086 ns. Sign-off read the same +0.004 ns and
+0.086 ns (R11).
