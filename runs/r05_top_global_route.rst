.. ============================================================================
.. r05_top_global_route.rst : top congestion, causes and fixes
.. ============================================================================

=========================================
R05 Top global route: causes and fixes
=========================================

1. What was run
===============

The top's layout at 63% utilization (commit dc17de2 and its successors up to
b686131) was taken through its clock trees and global route many times, one
change at a time, with the placer seeds 1 (the flow's) and 7. Every cell was
labelled with its unit (registers by name, gates by their neighbours), and the
nets in each overflowing gcell were tallied, so that each hot spot could be
traced to the logic that made it.

2. Causes and fixes
===================

The overflow came from the top's own logic, not from the partitions' buses,
which were about 5% of the nets in the hot spots. The north ports (results,
APB, clocks, resets, test) were spread over 1.8 mm, from above the west
macro column to the centre. The report logic followed them and spilled over
the west column, dragging APB and bin-power logic with it, and 331 of the 505
nets that crossed from that strip into the centre ran between those three
units, against about 540 horizontal tracks. The same spill filled the west
pair gaps and the top of the west channel, and the FFT, pushed aside, spilled
into the corridor over P2's pin corner. The ports were moved over the east
half of the logic between the columns, which put the report there and the
FFT in the west half, and the crossing fell to 266 nets. Metal5 carries no
cell, SRAM, partition or port pin, so its global-route adjustment was set to
0 and its whole capacity goes to the wires that leave the gap mouths. Timing
repair after global route, followed by an incremental reroute, was added to
the top's route stage.

Table 1. Gcell edges over capacity at global route.

================================================  ===========  ===========
Step                                              Seed 1       Seed 7
================================================  ===========  ===========
first pass at 70%, keep-outs only (R02)           about 9,800  n/a
63%, columns on the south edge, channels,         2,763        480
swapped east pairs, corridor blockage
north ports over the east half                    98           385
Metal5 given its whole capacity                   47           29
repair after global route, incremental reroute    39           32
================================================  ===========  ===========

These were tried and rejected at global route, each for its figure: unit
fences for the report, FFT and bin power (the placer stops at 63%, and
fences set after placement gave 17,551 edges), fences for the corner turn in
the pair gaps (3,693 and 3,304), a placement density of 0.75 (365 with seed
1 but 1,851 and 1,780 with seeds 7 and 3), density caps at the gap mouths,
channels moved to the centre side of the columns, 60 um pair gaps, wider
macro halos, other port ranges, and more router rounds.

3. Result and what is left
==========================

With seed 1, 39 gcell edges stay over their adjusted capacity by 46 tracks,
each with free raw tracks, at the mouth of the east lower pair gap and in the
centre. Setup at global route is -0.026 ns on one corner-turn macro read and
hold +0.100 ns. The flat timing of both levels on the clock-tree stage meets
every judged slack. A detailed route of this state, run outside the flow,
ended with no router or antenna violation, and sign-off's timing read setup
-0.173 ns on 7 of 29,138 endpoints (the FFT's twiddle table and an APB
status register), hold +0.024 ns (func) and +0.020 ns (shift). The flow's
route stage still stops on the residual overflow. The results depend
strongly on the placer's seed, so a single run proves little.
