.. ============================================================================
.. r01_chan_trial_synthesis.rst : partition trial synthesis and the choice of M
.. ============================================================================

=================================================
R01 Partition trial synthesis and BLOCK_SAMPLES
=================================================

1. What was run
===============

The partition RTL of commit 0e5d520 was synthesized flat at the slow corner for M = 16, 32 and 48,
with the SRAM timing view, the technology LEF (no wire-load model), a 2/1
multicycle path from the bank macros' clock to their read registers, 0.25 ns
setup uncertainty and 5% derates. The counts include the two macros and the
M + 11 clock gates. Inverters are counted as logic, not as buffers.

Table 1. Trial synthesis of ``ssc_chan``.

=====  ===========  =========  ================  =========
M      All cells    Buffers    Without buffers   Registers
=====  ===========  =========  ================  =========
16     8,583        284        8,299             1,707
32     14,970       455        14,515            2,615
48     21,398       697        20,701            3,561
=====  ===========  =========  ================  =========

2. Decision
===========

The plan estimated about 24,000 cells per partition at M = 32. The measured
count is 14,970, and cells grow almost linearly with M (about 400 per sample),
so the legal value nearest to 24,000 would be M = 48 (21,398 cells). That
value breaks the die cap, and M is set to 32 instead, the only legal value
that meets both the sample-rate goal and the cap.

The area was worked out from the synthesized netlists with every flip-flop
counted as the scan flop that replaces it (63.5 um2), and with the plan's
meaning of utilization: standard-cell area over the core area that the macros
leave free. The top was synthesized at the same time with the partitions as
black boxes (53,957 cells, 14,187 flip-flops).

Table 2. Area per level at 63% utilization, in mm2.

=========================  ==========  ==========
Level                      M = 32      M = 48
=========================  ==========  ==========
Partition cells (scan)     0.288       0.404
Partition outline          0.76        0.94
Four partitions            3.04        3.77
Top cells (scan)           1.277       1.277
Top cells at 63%           2.03        2.03
Top macros                 1.20        1.20
Channels between pairs     0.07        0.07
Die                        6.34        7.07
=========================  ==========  ==========

The die figure lets the top's cells use the corridor and the port strip, which
is the most favourable case. M = 48 exceeds the 7 mm2 cap before any clock
tree or repair cells are added, and M below 32 misses the 4,000 kS/s goal
(128 MHz x M / 1024). M = 32 gives exactly 4,000 kS/s per channel and leaves
about 0.66 mm2 under the cap.

The plan's sizes are corrected: a partition is about 15,000 cells, the top
about 54,000 (1.8 times the estimate of 30,000), about 114,000 in all against
the 126,000 planned. No logic was added or removed to approach the estimates.
3. Timing seen at synthesis
===========================

At M = 32 the worst path after the layout estimate ran from the tree's
adder operand register through a bank adder and the bank select into the
dump output register, with 0.249 ns of slack (7.130 ns arrival against
7.378 ns required). The ideal-clock report showed ``smp_valid`` to the code
generator state at -0.56 ns through a chain of weak cells. Neither report
knows the floorplan, in which bank 1's sums cross the partition to the
output register at the pin corner: that path is the first to watch at
placement. M = 48 adds one carry-save level to the tree and was not timed in
this run.
