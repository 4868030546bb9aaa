.. ============================================================================
.. specification.rst : Lokrum-SSC design, floorplan and budgets
.. ============================================================================

========================
Lokrum-SSC specification
========================

1. Design
=========

Lokrum-SSC is the delay-Doppler correlator of an HF channel-probing receiver.
It correlates four sounding channels with maximal-length codes of 127 to 4,095
chips and reports each channel's delay profile, a Doppler map over a 64-tap
window and up to eight propagation modes on a 128-bit AXI4-Stream. It is built
in IHP SG13G2 with a 128 MHz core clock ``clk`` and a 50 MHz APB clock
``pclk``, which are asynchronous.

The design has two levels. The partition ``ssc_chan`` correlates one channel
and holds its accumulators in two macros. It is hardened once and placed four
times. The top ``lokrum_ssc`` receives the four dump streams, holds the
corner-turn buffer in eight more macros, runs the Doppler FFT, tracks modes,
sends reports and holds the APB registers. About 126,000 cells are planned,
24,000 in each partition and 30,000 in the top, in a strip of 6.76 mm2 under a
7 mm2 cap. All 16 macros are the single-port RM_IHPSG13_1P_512x64_c2_bm_bist.
The two-port RM_IHPSG13_2P_1024x32_c2_bm_bist, on which the accumulators were
first planned, has been withdrawn and is used at no level.

Ports, registers and their timing rules are defined in the Lokrum-SSC
interface datasheet and are not repeated here. The sizing parameter
``BLOCK_SAMPLES`` is written M.

2. Partition ``ssc_chan``
=========================

2.1 Data flow
-------------

Samples arrive as a valid/ready stream of 12-bit I and Q, two per chip. M
samples are collected in an assembly register while the code generator shifts
their chips into a chip register. At the strobe edge the block register takes
the block, its chips and its epoch position, which frees the assembly
register. The sweep then takes one delay tap per cycle. For tap t the code
window presents the chips t samples earlier, the sign tree sums the
sign-selected samples in two groups split at the epoch, and the accumulator
adds the sums into the tap's 32-bit I and Q words. The units are listed in
data-flow order in Table 1, one module each.

Table 1. Partition units.

===================  ========================================================
Unit                 Function
===================  ========================================================
``chan_input``       handshake, assembly register (M x 24 bits, gated per
                     sample), epoch count, status pulses
``code_generator``   code of degree 7 to 12, restarted at each counted
                     epoch, one chip bit per sample into the chip register
``code_window``      chips of the current tap, shifted one sample a tap and
                     fed by a generator stepping backwards
``block_register``   block, chips and epoch position, loaded once per block
``sign_tree``        sign flop per sample (fanout 24), sign-select, two
                     carry-save trees and final adds in three stages
``sweep_sequencer``  tap counter, interval control, bank phase, dump
                     strobe, bank-access and latency assertions
``accumulator``      two banks, each with its own read register, adder and
                     write register, so that no bank mux is needed
``dump_output``      output register with the bank choice at its input
===================  ========================================================

The tap-0 chips come from the chip register because a state of d bits cannot
give the M/2+1 chips of a block without extra cycles. The chip register holds
one chip bit per sample (M bits), so an epoch at an odd index, which starts a
new chip in the middle of a pair, is represented exactly.

2.2 Intervals
-------------

An interval ends at its K-th counted epoch, which normally falls inside a
block. That dump block is swept once with two sums per tap. The sum before
the epoch completes the old interval in the dump word, and the sum after it
is written fresh as the start of the next. Every interval thus covers K whole
code periods at no extra memory access or stall. After capture the channel
discards samples until the first epoch, and the opening block writes fresh
and sends no dump, so old memory contents cannot reach a port (interface
datasheet, sections 2.3 and 2.5 to 2.7).

The longest interval sets the accumulator width. With K = 16 and a 4,095-chip
code an interval holds 16 x 8,190 = 131,040 samples of magnitude at most
2,048, so no sum exceeds 268,369,920, just under 2^28. The 32-bit words keep
three bits of headroom and do not wrap in legal operation. A tree sum is at
most 48 x 2,048 = 98,304 in magnitude and fits 18 bits for every legal M.

3. Top ``lokrum_ssc``
=====================

3.1 Data flow
-------------

Each dump stream is registered on arrival and scaled to 16 bits. Tap powers
form the delay profile, in which the mode tracker finds up to eight modes and
places the 64-tap window of the next frame. The window taps of 32 dumps fill
the channel's corner-turn macros, and the FFT, common to all channels, reads
a complete frame by columns into the Doppler map. The units are listed in
Table 2.

Table 2. Top units.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
``dump_receiver`` x4   registered capture, shift and saturation to 16 bits
``profile_power`` x4   I^2 + Q^2 per tap in pipelined squarers, 16-bit power
``mode_tracker`` x4    local maxima above a threshold over taps 0 to
                       min(T, 2L)-1, eight strongest kept, window placement
``corner_turn``        two macros per channel, 64 taps x 32 periods of
                       16-bit I and Q, two taps per word, read by columns
``doppler_fft``        one 32-point FFT at two samples per cycle, multiplies
                       in three pipeline stages
``bin_power``          16-bit power per Doppler bin
``report_tx``          nine sources interleaved beat by beat, staging per
                       source, short FIFO, registered AXI4-Stream slice
``apb_registers``      APB3 slave on ``pclk``, configuration and status,
                       enable and count crossings
``reset_control``      reset synchronizers, test-mode bypass, a reset
                       pipeline that releases the partitions together
=====================  ======================================================

The mode search stops at tap 2L-1 because the profile of an L-chip code
repeats every 2L half-chip taps. The four channels can dump in the same
cycles and no memory is left to hold a profile, so reports are interleaved
beat by beat and no source waits for the host (interface datasheet, sections
3.6 and 3.7).

4. Accumulator banks
====================

4.1 Bank rule
-------------

Tap t lives in bank ``t[0]`` at row ``t[9:1]``, with I in bits 63:32 and Q in
bits 31:0. A sweep issues tap 0 at an odd edge S, tap t at edge S + t, and
reads it at edge R = S + t + 1. Bank 0 is thus read only at even edges and
written only at odd edges, and bank 1 the other way round, so no bank sees
two accesses at one edge. The single address bus of a bank carries the read
row and the write row in alternate cycles. A block with odd T takes T+1
cycles because the next sweep must start at an odd edge again. T+1 is at most
1,024, so every T from 64 to 1,024 runs at full rate.

The steps of tap t are given in Table 3. At R + 1 the same bank takes the
write of the tap issued four cycles earlier, if any.

Table 3. Read-modify-write pipeline of tap t.

===========  ========  ======================================================
Edge         Read      Step
===========  ========  ======================================================
S + t                  tap t issued with its bank, row and chips
S + t + 1    R         macro read edge, signs registered
S + t + 2    R + 1     carry-save stage
S + t + 3    R + 2     read register loads ``A_DOUT``, tree sums registered
S + t + 4    R + 3     adder result in the output and write data registers
S + t + 6    R + 5     macro write edge of tap t
===========  ========  ======================================================

A write must lie at an odd distance from its read. The data is registered at
R + 3 and reaches the macro for edge R + 4, which belongs to the reads, so
the write takes place at R + 5. A tap is next read at least 64 cycles later,
and no forwarding path is needed.

4.2 Read path
-------------

The macro's clock-to-output delay leaves no room for wire or skew in one
cycle (section 10), so the read register loads two edges after the read edge.
The path from the macro clock to the read register is a multicycle path of
two cycles for setup and one for hold. Its premise is that ``A_DOUT`` holds
from the read until the register loads, which the macro datasheet gives for a
plain write in the cycle between. SystemVerilog assertions in the accumulator
check that a bank's read register loads two edges after a read of that bank
and at no other edge, that no read of the bank lies between, and that
``A_REN`` and ``A_WEN`` are never high together, since a write-through would
change ``A_DOUT``.

4.3 Dump latency and address map
--------------------------------

The dump word of tap t leaves the output register at edge S + 4 + t, so the
dump latency is 4 cycles of the 7 allowed. The bank choice is made at the
input of the output register and takes no stage. The strobe follows from
port events (interface datasheet, section 2.6), and an assertion in
``sweep_sequencer`` checks the bound on the internal strobe. The map from the
withdrawn macro's addresses to the new banks is Table 2 of the interface
datasheet, section 2.9.

5. Throughput
=============

5.1 Partition
-------------

A partition sweeps one tap per cycle and takes a block of M samples per
sweep. With T' equal to T rounded up to even, its sustained sample rate is
128 MHz x M / T', or 128 MHz x M / 1,024 at T = 1,024. A 2 Mchip/s code at
two samples per chip needs 4 MS/s, which is sustained for T up to 32 x M.
Table 4 gives the rates and the shortest dump interval (K = 1, 127 chips).

Table 4. Sustained sample rate.

=====  =================  ===============  ==========================
M      Rate, T = 1,024    Taps at 4 MS/s   Shortest interval
=====  =================  ===============  ==========================
16     2.0 MS/s           up to 512        16,256 cycles
32     4.0 MS/s           up to 1,024      8,128 cycles
48     6.0 MS/s           up to 1,024      about 5,419 cycles
=====  =================  ===============  ==========================

Note that M = 32 at T = 1,024 gives exactly 4 MS/s with no spare cycle.
With evenly spaced samples ``smp_ready`` is then low for one or two cycles
per block, between the last sample and the strobe edge, which is shorter
than the 32 cycles between samples.

5.2 Top
-------

The top takes four dump words per cycle without back-pressure. Each channel
writes its 64 window taps as 32 words into its two macros. A frame fills
both, so the next frame's first write must wait until the FFT has read it.
At two samples per cycle the FFT reads a frame in 1,024 cycles, and four
frames in 4,096 cycles plus its pipeline latency. The tightest case is M = 48
at full rate with a 127-chip code and K = 1. An interval of 254 samples then
spans five or six blocks, so a channel's dump strobes are at least
5 x 1,024 = 5,120 cycles apart. The window lies in taps 0 to 253, so the
next frame's first write comes at least 5,120 - 253 = 4,867 cycles after a
frame is complete, which leaves 771 cycles for the FFT latency. At M = 32
the same figure is 7 x 1,024 - 253 = 6,915 cycles.

On the result stream, four profiles at eight taps per beat need T/2 beats in
the T cycles of a dump, half the link. Maps need a quarter (256 beats per
1,024 cycles) and mode reports two beats per channel and dump, so no beat is
dropped while ``axis_tready`` is high.

6. Clocks, resets and test
==========================

6.1 Clocks and the enable crossing
----------------------------------

``clk`` enters at the north edge of the top region. A trunk carries it to the
partition clock pins and the top's leaf trees, balanced against the insertion
delay of each partition's timing view. ``pclk`` clocks only the APB registers.

The configuration registers live on ``pclk``. Each channel's ENABLE bit
crosses to ``clk`` as a level through a two-flop synchronizer behind a
wrapper, and the top drives ``cfg_enable`` high only when it holds no work of
the channel's earlier run. An idle partition captures ``cfg_taps`` to
``cfg_seed`` when it sees ``cfg_enable`` high, and at no other time.

The configuration buses are a qualified crossing without synchronizers. They
are read only at the capture, and an APB write to an enabled channel's
configuration fails and changes nothing. When ENABLE is set, the values have
been stable for at least one APB transfer (40 ns). When ENABLE is cleared,
the next configuration write completes at least 40 ns later, and the
partition stops seeing ``cfg_enable`` within three ``clk`` cycles (23.4 ns).
The ``cfg_*`` paths carry a data-path maximum delay of one ``clk`` period so
that the layout cannot use up the 16.6 ns margin.

Status crosses back as synchronized levels and Gray-coded counts. Each count
source has a separate counter that steps by one, sums are formed on
``pclk``, and the APB copy is updated only when two successive samples agree
(interface datasheet, section 3.8). The count bits carry the same one-period
bound, which keeps their skew below one step. No crossing uses a toggle
handshake, so a reset of one domain can neither lose nor invent a transfer.

6.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop synchronizer in their domain, and the reset pipeline releases the
partitions in the same cycle. Every flop is cleared at assertion, so the
minimum length only has to cover the synchronizer. The lengths and the effect
of each reset alone are given in the interface datasheet, sections 2.10 and
3.9. The macros are not reset (section 2.2).

6.3 Test
--------

Full scan uses the mux-D flop sg13g2_sdfrbpq_1, swapped after the floorplan
and stitched in placement order. Each partition has four chains on ``clk``.
The top logic has eight, seven on ``clk`` and one on ``pclk``, so no chain
mixes clocks. The top ports carry all 24 chains, numbered as in the interface
datasheet, section 3.1. Chain lengths are balanced within a level and are to
be measured after the swap.

Clock gates are sg13g2_slgcp_1 behind a wrapper. They gate the assembly
register per sample, the block register once per block and idle logic in the
top. ``test_mode`` bypasses the reset synchronizers and holds the clock gates
open.

There are two timing modes. In ``func`` the clocks run at 7.8125 ns and
20 ns with ``scan_en`` and ``test_mode`` at 0 by case analysis. In ``shift``
both clocks run at 25 MHz (40 ns) with both signals at 1.

7. Memories
===========

Each macro sits behind one wrapper with the BIST port tied off, the bit mask
tied to ones and ``A_DLY`` tied to 1, as the macro datasheet recommends. A
macro is 784.48 x 191.34 um (0.150 mm2). The instances are listed in Table 5.

Table 5. Macro instances, all RM_IHPSG13_1P_512x64_c2_bm_bist.

=====================  =====  ===========================================
Level                  Count  Content
=====================  =====  ===========================================
``ssc_chan`` bank 0    4      even taps, row ``t[9:1]``, I 63:32, Q 31:0
``ssc_chan`` bank 1    4      odd taps, row ``t[9:1]``, I 63:32, Q 31:0
``lokrum_ssc``         8      corner turn, two per channel
total                  16     2.40 mm2
=====================  =====  ===========================================

Both levels fill their macros. The two banks hold 1,024 taps, and one frame
of 64 x 32 x 32 bits is the 65,536 bits of two macros.

8. Floorplan
============

8.1 Strip
---------

The die is a strip between the channelizer on the south edge and the host
on the north. From west to east it holds P0, P1, the top region, P2 and P3,
with channels of 30.24 um between P0 and P1 and between P2 and P3. P2 and P3
are mirrored about the Y axis so that each pin corner faces the top region.
The regions as laid out at 63% utilization (run records R04 and R05) are
given in Table 6.

Table 6. Regions of the layout.

================  ===========  ===========  ===========  =========================
Region            West edge    Width        Height       Notes
================  ===========  ===========  ===========  =========================
P0                2.40 um      879.36 um    903.42 um    pin corner east
P1                912.00 um    879.36 um    903.42 um    pin corner east
top region        1,791.36 um  2,974.56 um  1,054.62 um  reaches the north edge
P2                4,765.92 um  879.36 um    903.42 um    mirrored, pin corner west
P3                5,675.52 um  879.36 um    903.42 um    mirrored, pin corner west
south port strip  0            6,557.28 um  30.24 um     sample port buffers
north corridor    0            6,557.28 um  120.96 um    above the partitions
================  ===========  ===========  ===========  =========================

The heights add up to 30.24 + 903.42 + 120.96 = 1,054.62 um, and the die is
6,557.28 x 1,054.62 um, 6.92 mm2 under the 7 mm2 cap. The plan's strip of
5,280 x 1,280 um (about four to one) assumed a partition of 24,000 cells and
a top of 30,000. The partition's width is fixed by a bank (784.48 um) and the
90 um pin strip, so at 15,000 cells and 63% its height is 903 um, and the
top's 56,000 cells make the top region 2,975 um wide. The strip is therefore
about 6.2 times as long as it is tall, an open item of the floorplan. The
partition width is a multiple of the 0.48 um Metal2 pitch, so that mirrored
copies keep their pins on track.

8.2 Partition
-------------

Bank 0 lies along the north edge with its pins facing south, and bank 1 along
the south edge, mirrored, with its pins facing north. The logic lies between
them in data-flow order, from the input and block register on the south side
to the tree in the middle. Each bank's read registers, adder and write
registers sit along its pin edge, bit by bit.

The macros leave 880 - 784.48 = 95.5 um free on the side that faces the top
region, and all pins sit in this corner. The 27 sample pins are on the south
edge. The 127 dump, configuration, status, clock, reset and scan pins are on
the north edge and open into the corridor. At the 0.48 um pitch they need
61 um. No pin faces a 30 um channel.

8.3 Top region and corridor
---------------------------

The corner-turn macros form two columns on the south edge of the top region,
channels 0 and 1 on the west (x = 1,851.84 um) and 2 and 3 on the east
(x = 3,920.64 um), each channel's two macros facing each other with 70 um
between their pin edges for the interface logic. Each column is 913 um tall.
The 1,284 um between the columns holds the FFT (west half), the report logic
and the APB registers (east half), next to the north-edge ports, which sit
over the east half of that logic. Cell-free channels of 60 um lie beside the
columns, where no vertical signal layer crosses a macro.

Samples enter on the south edge below each pin corner, through the port strip
that holds their buffers. The corridor carries the buses of P0 past P1 and of
P3 past P2, about 130 nets each, which take about 30 um of Metal3 and Metal5
tracks (0.42 um pitch). Beyond the pin corners of P0 and P3 it is blocked for
cells, so that no cell of the top is placed far from its drivers.

9. Power grid
=============

Partitions route signals on Metal1 to Metal5. Their grid has Metal5 straps
that cross the macros' Metal4 supply pins and TopMetal1 straps that form the
partition's supply pins. The top routes signals on Metal1 to Metal5, repeats
that grid in the top region and adds horizontal TopMetal2 straps over the
whole strip, which land on the partitions' TopMetal1 pins.

TopMetal2 lines that run side by side for more than 50 um, one of them wider
than 5 um, are kept at least 5 um apart (TM2.bR). This sets the pitch of the
wide straps along the strip. A script of the project measures the spacing on
the final layout, straps and rings included.

The drops of the two levels add at a partition's cells, so the 3% static IR
limit per rail is split 1.5% to each level. The top is analysed with the
partitions as loads, and each partition with its TopMetal1 pins as ideal
sources.

10. Timing budgets
==================

The budgets are derived at the slow corner (1.08 V, 125 C) with the
7.8125 ns period, 0.25 ns setup uncertainty and 5% derate. A scan flop there
takes about 0.5 ns from clock to output and 0.4 ns of setup, which leaves
(7.8125 - 0.25 - 0.9) / 1.05 = 6.3 ns of logic per cycle. The first budgets
are given in Table 7. Hold is also checked at the fast corner.

Table 7. First timing budgets at the slow corner.

==============  ==================================  =========================
Path            Derivation                          Budget
==============  ==================================  =========================
macro read      ``A_CLK`` to ``A_DOUT`` 6.42 to     multicycle path of two
                6.73 ns, 7.07 ns derated, leaves    cycles (4.2), about
                7.5625 - 7.07 - 0.4 = 0.1 ns in     7.9 ns of slack
                one cycle
16x16 multiply  6.8 ns, 7.1 ns derated, over the    three stages of about
                6.3 ns of one cycle                 2.4 ns each
dump crossing   partition output register to top    one cycle, registered
                input register, up to 2 mm          at both ends
``smp*``        7.5625 - 3.5 outside = 4.06 ns,     top 1.0 ns, partition
                of which port buffer and strip      ``smp_*`` input and
                wire need 0.3 to 0.5 ns             output delay 4.5 ns
``axis_*``      7.5625 - 3.9 outside = 3.66 ns      register at the port
``apb_*``       20 - 0.6 - 9 outside = 10.4 ns      register at the port
==============  ==================================  =========================

The partition keeps 7.5625 - 4.5 = 3.06 ns for its ``smp_*`` paths. The
longest dump route, from P0 or P3 into the top region, is about 2 mm. The
flat timing of each crossing is to be measured.

11. Sizing
==========

``BLOCK_SAMPLES`` is planned at 32 and may be any even value from 16 to 48.
M sets the assembly and block registers (M x 24 bits each), the sign-tree
inputs and the sample rate (section 5.1). The cells are counted at the first
synthesis, and M is then set within its range to come nearest to 24,000
cells per partition and 30,000 at the top. Note that M below 32 misses the
4,000 kS/s workload rate.

The outlines of section 8 follow from the planned counts. A partition of
880 x 1,140 um holds 1.003 mm2, of which the macros take 0.300 mm2. At 63%
utilization the other 0.703 mm2 holds 0.443 mm2 of cells, 18.5 um2 per cell
for 24,000 cells. The top region of 1,700 x 1,255 um holds 2.134 mm2, of
which the macros take 1.201 mm2, and 63% of the other 0.933 mm2 is 0.588 mm2,
19.6 um2 per cell for 30,000 cells. The port strip, corridor and channels take
0.61 mm2. The cell area in all is 2.36 mm2, and the 0.24 mm2 left under the
cap allows about 6% more cell area at 63% utilization.

The first synthesis (run record R01) gave the figures of Table 8. The
``lokrum_ssc`` rows count the top logic without the partitions, and the cell
areas count every flip-flop as the scan flop that replaces it.

Table 8. Sizing after the first synthesis.

==============================  ================  ===================
Quantity                        Plan              Measured (R01)
==============================  ================  ===================
``ssc_chan`` cells at M = 16    none              8,583
``ssc_chan`` cells at M = 32    24,000            14,970
``ssc_chan`` cells at M = 48    none              21,398
``lokrum_ssc`` cells            30,000            53,957
cells in all at M = 32          126,000           113,837
``ssc_chan`` cell area, M = 32  0.443 mm2         0.288 mm2
``lokrum_ssc`` cell area        0.588 mm2         1.277 mm2
M chosen                        32                32
==============================  ================  ===================

M = 48 would come nearest to 24,000 cells per partition, but with the
measured top it puts the die at about 7.07 mm2 before any clock tree or repair
cell, over the 7 mm2 cap. M below 32 misses the 4,000 kS/s rate. M = 32 is
the only value that meets both, at an estimated 6.34 mm2. The planned sizes
are corrected to about 15,000 cells per partition and 54,000 at the top. The
second RTL pass (commit ebfc67e) left the partition at 15,118 cells and the
top at 55,805 (14,032 flip-flops, 1.288 mm2 with scan flops), as the FFT's
added pipeline took what the other units saved. The
outlines of section 8 are re-derived from these areas by the floorplan
scripts, which state the derivation.

12. RTL freeze
==============

The RTL is frozen at commit ebfc67e. Both benches pass on it with 100% of
lines covered at both levels, 100% and 99.3% of branches, and 90% and 93% of
mutants caught, and every surviving mutant has a test or a written reason
(run record R03). From this commit on, an RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.
