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
sends reports and holds the APB registers. About 126,000 cells were planned,
24,000 in each partition and 30,000 in the top. The first synthesis gave about
15,000 and 56,000 (section 11), which fill a strip of 5.47 x 1.27 mm, 6.97 mm2
under the 7 mm2 cap and about four times as long as it is tall (section 8). All 16 macros are the single-port RM_IHPSG13_1P_512x64_c2_bm_bist.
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
                       pipeline that releases the partitions and the dump
                       receivers together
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

The corner-turn macros' clock pins are left out of the tree while it is
built. Each is then driven by a buffer of its own from the net of the
ungated tree, within 400 um of the pin and with room in its fanout, whose
arrival best meets the mean arrival at the macro's capture registers less a
lead of 0.25 ns. The buffers put in for a macro are taps for the macros
after it, since the two macros of a pair often find a single leaf in time,
which the first of them fills. The macro's read is a single-cycle path with no logic. With
the macro clocked with its capture registers it would keep the period less
the access time, the capture register's setup and the uncertainty,
7.8125 - 6.78 - 0.33 - 0.25 = 0.45 ns at the slow corner, less about 0.2 ns
for the derates on the 2 ns of clock path below the two pins' common point.
The lead gives that back, so the read keeps about 0.45 ns, and the macro's
address, data and enable paths, which carry logic and can be repaired, give
up 0.25 ns of their cycle. The macro's inputs gain the same in hold margin.
A tap comes in steps of a tree level (0.1 to 0.2 ns), and the routed tree
moves arrivals by up to 0.2 ns, so the measured margins (run record R13)
spread around these figures.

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
The ``cfg_*`` paths carry a data-path maximum delay of two ``clk`` periods
(15.625 ns), so that the layout cannot use up the margin.

Status crosses back as synchronized levels and Gray-coded counts. Each count
is one Gray counter on ``clk`` that steps by at most one a cycle. The nine
drop pulses are summed on ``clk`` into one pending count, which steps the
DROPS counter in every cycle in which it is not zero. Each Gray bit passes a
two-flop synchronizer on ``pclk``, and the APB copy takes a sample once the
next sample is not below it (interface datasheet, section 3.8). A step
changes one bit, so a sample taken during a step is one of the count's two
values, and a sample torn by a clear is shown only when the count has since
held every value up to the next sample, which includes it. The count bits
carry a data-path maximum delay of one ``clk`` period, which keeps their
skew below one step. No crossing uses a toggle
handshake, so a reset of one domain can neither lose nor invent a transfer.

6.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop synchronizer in their domain, and the reset pipeline releases the
partitions in the same cycle. The pipeline has one release flop for the top's
own logic, one for each partition and one for each dump receiver, all loaded
from the synchronizer's output at the same edge. A receiver's flop is placed
in the receiver's region over its partition's pins, up to 2.4 mm from the
synchronizer, so that the long wire carries one signal to one flop in a whole
cycle and each reset tree starts beside its loads. The release reaches no
port a cycle later than before.

Each reset net that drives more than 64 reset pins is kept from the timed
placement's repair and is then given a buffer tree on the cells' places.
Its sinks are split across their wider spread into groups of eight, a
buffer is put at the centre of each group, and the buffers are grouped again
until the driver's own load fits, so a tree of N sinks has log8 N levels of
one buffer each. The partition's reset of 293 sinks takes two levels, and
the top's core and APB resets, about 1,050 sinks each, take three. The
tree's buffers are kept from later repair, which only adds repeaters on long
wires. The core reset's recovery thus keeps about 2 ns of its cycle at the
slow corner, against 0.85 ns through a chain of about forty repair buffers
before. The tie nets of flops without a reset are not trees, since each of
their pins gets a tie cell of its own.

The synchronizers and the top's own release flop stand in a region 60 um
wide under the reset ports, which enter over the middle of the logic between
pairs 1 and 2. Every flop is cleared at assertion, so the
minimum length only has to cover the synchronizer. The lengths and the effect
of each reset alone are given in the interface datasheet, sections 2.10 and
3.9. The macros are not reset (section 2.2).

6.3 Clock gating
----------------

Every register group that loads under an enable is clocked through a clock
gate, the cell sg13g2_slgcp_1 behind the wrapper ``clock_gate``, whose
enable is the group's load condition. That condition is the OR of every
branch of the RTL that can give a register of the group a new value,
synchronous clears, reloads and restarts included. A register loaded one
cycle after another gated register takes that later cycle's condition. A
gated register therefore loads its next value on every edge on which it
could have changed before, so gating changes when a register is clocked and
never what it holds. Registers that share one condition in one unit share
one gate, and every condition is formed from registers that are reset, so
no gate is unknown after a reset. The asynchronous resets reach the gated
flops as before.

The smallest group that pays for a gate follows from the per-instance power
of release 1.1 (workload, typical corner, both levels). Table 5 gives the
figures that decide it.

Table 5. Measured power of flops and gates, release 1.1.

=========================================  =============  ==============
Instance                                   ``ssc_chan``   ``lokrum_ssc``
=========================================  =============  ==============
flop under an enable on the free clock     5.7 uW         4.7 uW
flop behind a gate that is mostly closed   0.4 uW         0.14 uW
gate, mostly closed                        1.9 uW         2.0 uW
gate, open in most cycles                  8.5 uW         8.5 uW
=========================================  =============  ==============

A flop on the free clock spends nearly all its power on its clock pin and
its hold multiplexer, whether or not it loads. A group of N flops whose
enable is high in a share a of the cycles saves about N (1 - a) (P - p),
with P the free flop and p the gated one, and costs one gate of about
2 + 6.5 a uW. The enable's own logic and the gated net's wire cost about a
closed gate again, 2 uW. Table 6 gives the group size at which the gate
pays for itself.

Table 6. Break-even group size.

==========  =============  ==============
Duty a      ``ssc_chan``   ``lokrum_ssc``
==========  =============  ==============
0.25        1.4            1.6
0.50        2.7            3.2
0.67        4.8            5.6
==========  =============  ==============

A group is gated when it has at least 4 flops and its enable is high in at
most half of the workload's cycles, where every size from 4 pays. The duty
is read from the workload's activity of release 1.1 (a counter's lowest
bit toggles on every step). A group above that duty stays on the free
clock, since a gate there opens on most edges and adds a timing end point
for little gain. The sequencer's tap count, which steps in 94% of the
cycles at M = 32, is such a group.

The gated groups, their conditions and their measured duties are listed in
section 12 with each RTL change. Table 7 gives the candidates by unit, with
flops per instance.

Table 7. Candidate register groups of release 1.2.

=====================  ==========================================  ======  ===========================
Unit                   Registers                                   Flops   Load condition
=====================  ==========================================  ======  ===========================
``code_generator``     ``seed``, ``code_poly``, ``code_mask``,     48      capture of the run settings
                       ``start_state``
``code_generator``     ``state``                                   12      code step, reload
``sweep_sequencer``    ``last_tap``                                10      capture
``accumulator``        ``row``                                     18      row step, clear
``chan_input``         ``periods``, ``epoch_index``, ``index``,    19      their own steps and clears
                       ``epoch_count``
``mode_tracker``       ``threshold``, ``search_last``,             62      capture, window step,
                       ``window_limit``, ``window``,                       entry and report steps
                       ``entry_valid``, ``report_number``
``profile_power``      ``next_tap``, ``report_number``,            23      tap step, report step,
                       ``pshift``                                          capture
``dump_receiver``      ``dshift``                                  5       capture
``dump_receiver``      ``arrive_i``, ``arrive_q``                  64      dump stream (below)
``corner_turn``        ``frame_start``, ``next_tap``, ``period``   25      frame and tap steps
``bin_power``          ``frame_number``, ``fshift``                52      frame step, capture
``doppler_fft``        counters and windows                        56      their own steps
``report_source``      staging flags and slot pointers             13      slot writes and reads
``apb_registers``      Gray counts, per count                      8, 16   one step of the count
``apb_registers``      held copies of the counts, per count        8, 16   a sample not below the one before
=====================  ==========================================  ======  ===========================

The dump receivers' capture registers load on every edge in release 1.1,
because nothing may stand in front of them, and hold zero between dumps
since the partition drives zero when idle (interface datasheet, section
2.8). They are gated on the dump stream. The condition is ``dump_valid``,
or the receiver's own registered valid, or a settle flop that is set by the
receiver's reset and clears on the first edge after it. They thus load
every beat, the zero after the last beat and the zero on the first edge
after a reset, as before, and they hold that zero while the stream is idle.
This is the same content on every edge provided the partition's data is zero
whenever ``dump_valid`` is low, which both the partition's dump output and
the receiver assert. The receiver stands over its partition's pins
(section 8), so ``dump_valid`` reaches its gate through less than 100 um of
wire, and the gate's setup is timed by sign-off as below.

The Gray counts that carry status to ``pclk`` step by at most one a cycle
and step rarely in the workload. Each count's registers are gated on the
cycles in which they can change, the step itself for the count and the
following cycle for a Gray register computed from it. The held copies of the
counts on ``pclk`` are gated on ``pclk`` by their own condition, a sample
not below the one before it. Their sample and compare registers stay free.

Registers that stay on the free clock are:

- pipeline registers loaded on every edge (valid and data stages, the
  sequencer's tap tags, the corner turn's delay line, the report counts),
  since a gate would open on every edge, and gating a data stage by its
  valid would change what it holds,
- the synchronizers and the APB copies' sample and compare registers, which
  must sample on every edge,
- the dump receivers' valid, first and last flops at the port,
- groups above half duty or under 4 flops.

The gates of release 1.0 stay as they were: the assembly register per
sample, the block register once per block, the sign tree stages, the
accumulator's read and write registers, the window and output registers
and the top's idle logic.

Table 8 gives the expected saving, from Table 5 and the duties. The
partition's figure leaves no margin to its 26.8 mW goal, so the clock tree's
own cost is measured again after the change (run record R15).

Table 8. Expected workload power of release 1.2.

========================================  =============  ==============
Quantity                                  ``ssc_chan``   ``lokrum_ssc``
========================================  =============  ==============
release 1.1                               27.34 mW       131.74 mW
enable groups, top's own                  n/a            -3.8 mW
dump receivers' capture registers         n/a            -1.0 mW
Gray counts and held copies               n/a            -1.1 mW
enable groups, partition                  -0.54 mW       -2.2 mW
expected                                  26.80 mW       123.6 mW
========================================  =============  ==============

Each gate's clock pin is a sink of the free tree, and its gated net gets a
subtree of its own from the tree builder, which balances the gated flops
against the free ones by starting the gate earlier. A gated net with more
than eight flops is buffered, since the kit's fanout limit of 8 binds clock
nets, so the x1 gate drives buffers, and sign-off's clock slew limit covers
every pin of the subtree. No buffer of the free tree drives only gated
flops, so the buffers behind a closed gate are still. The placer draws each
gate to its group. Before the change the clock tree buffers took 2.66 mW of
the partition's 27.34 mW and 8.36 mW of the top's own 22.39 mW (37%).

The partition's tree is built of buf_2 and buf_4 under one buf_8 at the
root. Offered buf_8 and buf_16 as well, the tree builder built the busy
gated subtrees of the sign tree and the accumulators of them, and the gated
partition still drew 26.92 mW. The small buffers add 0.17 ns of insertion
delay, which the top's trunk balances through the partition's timing view.
After the change (run record R16) the clock tree buffers take 1.95 mW of the
partition's 26.09 mW and 6.22 mW of the top's own 14.50 mW, and the whole
design draws 118.86 mW, against the expected 123.6 mW of Table 8 and the
goals of 26.8 and 125 mW.

The gate's latch closes at the rising edge at its clock pin, which lies a
gate delay and a subtree earlier than its flops' clock pins, about 0.2 to
0.45 ns at the slow corner. The enable is launched by flops at the leaves,
so it has the period less that lead, the latch's setup and the uncertainty,
7.81 - 0.45 - 0.15 - 0.25 = 6.96 ns at the slow corner, less sign-off's
derates on the two clock paths below their common point. Every condition is
a decode of registered state or a registered strobe, so it stays well inside
that. The gates on ``pclk`` have a 20 ns period. Sign-off times each gate's
enable as a setup and hold check at the gate in both modes and at both
corners.

Settings from ``pclk`` are captured on ``clk`` only by the capture strobe,
which follows the synchronized enable (section 6.1). Where a capture group is
gated, that strobe is the gate's condition, and sign-off's crossing check
takes a clock gate behind a listed synchronizer as the qualifier.

From release 1.3 each gate's test enable takes ``scan_en`` alone, at both
levels. In shift every gate is open, so every gated flop shifts on every
edge. In capture each gate follows its condition, so a capture clocks only
the groups whose condition is true, and a fault in a condition is seen in
the captured state. In releases 1.0 to 1.2 the test enable took ``scan_en``
or ``test_mode``, which held every gate open in capture as well. No pattern
generation is part of this design.

Gating is checked in four ways. The synthesized netlist of release 1.2 is
proved equal to the RTL of release 1.1 from reset, with the gates read as
enables, which shows that every condition is complete (``make
equiv-release``). The dump receivers are boxes in that proof and are proved
on their own against release 1.1's on the partition's idle-zero premise
(``make check-gating``). The locked testbenches run
every case beat for beat against the model. The reset from an unknown state
shows that no gate and no gated register is unknown after a reset. The scan
shift runs through every chain with every functional condition low.

6.4 Test
--------

Full scan uses the mux-D flop sg13g2_sdfrbpq_1, swapped after the floorplan
and stitched in placement order. Each partition has four chains on ``clk``.
The top logic has eight, seven on ``clk`` and one on ``pclk``, so no chain
mixes clocks. The top ports carry all 24 chains, numbered as in the interface
datasheet, section 3.1. Chain lengths are balanced within a level and are to
be measured after the swap.

``test_mode`` bypasses the reset synchronizers and does nothing else. Every
clock gate (section 6.3) takes ``scan_en`` alone on its test enable (release
1.3), so in ``shift`` every gate is open and in capture each gate follows
its condition. The partition then reads ``test_mode`` nowhere, and the port
stays so that its pins are those of release 1.2.

A scan test holds ``test_mode`` high throughout and both resets high.
``scan_en`` is high while the chains are loaded and unloaded and low for
the capture pulse, which is given on one clock at a time. Every functional
input is held from the last shift edge until after the capture edge,
because some conditions read input ports (``cfg_enable``, ``smp_valid`` and
``smp_epoch`` at the partition, the APB select, enable and address and
``axis_tready`` at the top). No condition reads a macro output. The
conditions' inputs were traced in the synthesized netlists of release 1.3.

Neither timing mode times a change of ``scan_en``, which both hold
constant. Its change reaches every scan flop and every clock gate's test
enable, so it is timed by the project's flat timing check in a third mode,
``capture``: the ``shift`` constraints with ``scan_en`` free and driven
10 ns after the mean clock arrival of either clock, at both corners, like
the scan inputs.

There are two timing modes. In ``func`` the clocks run at 7.8125 ns and
20 ns with ``scan_en`` and ``test_mode`` at 0 by case analysis. In ``shift``
both clocks run at 25 MHz (40 ns) with both signals at 1.

7. Memories
===========

Each macro sits behind one wrapper with the BIST port tied off, the bit mask
tied to ones and ``A_DLY`` tied to 1, as the macro datasheet recommends. A
macro is 784.48 x 191.34 um (0.150 mm2). The instances are listed in Table 9.

Table 9. Macro instances, all RM_IHPSG13_1P_512x64_c2_bm_bist.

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

The die is a strip between the channelizer on the south edge and the host on
the north, about four times as long as it is tall. From west to east it holds
P0, P1, the top region, P2 and P3. Samples enter on the south edge below each
partition, and results, APB, clocks, resets and test ports leave on the north
edge over the top region. Plain channels, which carry wires and hold no cells,
are at most 30 um wide. Utilization is the standard-cell area, with every
flip-flop counted as the scan flop that replaces it, over the core area left
to standard cells, a partial blockage counted by the share that it bars.

Releases 1.0 to 1.3 started both levels at 63% utilization, the requirements'
starting figure, in a die of 5,439.36 x 1,273.86 um (6.929 mm2). Release 1.4
brings the die to at most 6.6 mm2, the requirements' estimate as placed. The
partitions, the corner-turn macros and the top's room at 63% alone come to
6.33 mm2, so the release takes part of the area from the strips and channels
that hold no cells and part from a higher utilization. Table 10 gives the
figures of release 1.3 (run record R17) on which the new outline rests.

Table 10. Release 1.3 figures behind the outline.

=================================  ================  ================
Figure                             ``ssc_chan``      ``lokrum_ssc``
=================================  ================  ================
utilization at the floorplan       63.1%             62.5%
cell area after routing            321,682 um2       1,474,982 um2
share of the room after routing    70.1%             71.5%
global-route use, all layers       29%               28%
tightest gcell, global route       101%              116% (corridor
                                                     over P2)
gcell edges over capacity          0                 0
setup slack at sign-off            +0.478 ns         +0.083 ns
static IR drop of the level        0.46 mV (0.04%)   3.24 mV (0.27%)
=================================  ================  ================

Both levels start at about 67% (section 8.4 gives the trials that set the
figures). The partition met timing by nearly half a nanosecond and its
routing peaked at 101% in one spot of its column, so it takes most of the
area. The top met timing by 83 ps, and its gain in density comes mostly from
its lower region between P1 and P2.

The release 1.3 netlists give each partition 288,800 um2 of cells and the top
1,283,500 um2, every flip-flop counted as its scan flop. The banks
(2 x 150,103 um2) stand upright, 191.34 um wide and 784.48 um tall, and the
partition is two banks and the column of logic between them wide. The
column is narrowed by 19.2 um and the band under the banks lowered by three
rows, as given in Table 11.

Table 11. Partition outline.

================================  ============  ==================================
Quantity                          Value         Derivation
================================  ============  ==================================
core width                        675.84 um     191.34 + 293.16 + 191.34, 1,408 sites
core height                       1,081.08 um   286 rows, band of 296.60 um under
                                                the banks
room for cells                    430,431 um2   core less the banks
utilization                       67.1%         288,800 / 430,431
die                               680.64 x      one row north and south, 2.40 um
                                  1,088.64 um   at the sides
die area                          740,972 um2   under the 830,000 um2 goal
================================  ============  ==================================

The top's die is the four partitions, the eight corner-turn macros
(1,200,819 um2), its room, and the strips and channels that hold no cells.
The heights from south to north are given in Table 12.

Table 12. Heights from south to north.

=========================  ===========  ==========================================
Region                     Height       Note
=========================  ===========  ==========================================
margin                     3.78 um      one row
south strip                18.90 um     the partitions' halo and three rows for
                                        the sample port buffers
partitions                 1,088.64 um  y = 22.68 um
corridor                   124.74 um    33 rows
margin                     3.78 um      one row
die height                 1,239.84 um  326 rows in the core
=========================  ===========  ==========================================

The corridor carries, over P1 and over P2, the configuration, dump-side and
scan buses of two channels, about 300 nets, which need about 65 um of Metal3
and Metal5 tracks at the 0.42 um pitch. From the partitions' north edge up,
it holds the partitions' halo of 7.56 um, a lane of two rows for the buffers
of the clock tree and of the repairs, which have no other site between the
top region and the outer partitions, and the receivers' regions up to 16 rows
(60.48 um) above the partitions. Each region lies over the middle 480 um of
its partition, next to its pins, and holds that channel's dump receiver and,
from release 1.5, its three spare modules (section 13.1). The rest of the corridor, 64.26 um, is kept for wires, and its
Metal5 also runs over the receivers' regions and the lane, which hold no
Metal5 strap. In release 1.3 the regions were 420 um wide and reached 70 um,
and the corridor was 139.86 um. The widths are given in Table 13.

Table 13. Widths from west to east.

=============================  ===========  ===========  =========================
Region                         Width        West edge    Note
=============================  ===========  ===========  =========================
margin                         2.40 um      0
P0                             680.64 um    2.40 um
plain channel                  9.60 um      683.04 um    no pin faces it
P1                             680.64 um    692.64 um
plain channel                  29.76 um     1,373.28 um  up to the corridor
macro pair, channel 0          482.68 um    1,403.04 um  100 um gap
plain channel                  9.60 um      1,885.72 um  backs of two macros
macro pair, channel 1          482.68 um    1,895.32 um
logic between the pairs        567.20 um    2,378.00 um  FFT, report, APB
macro pair, channel 2          482.68 um    2,945.20 um
plain channel                  9.60 um      3,427.88 um
macro pair, channel 3          482.68 um    3,437.48 um
plain channel                  29.76 um     3,920.16 um  up to the corridor
P2                             680.64 um    3,949.92 um
plain channel                  9.60 um      4,630.56 um
P3                             680.64 um    4,640.16 um
margin                         2.40 um      5,320.80 um
die width                      5,323.20 um
=============================  ===========  ===========  =========================

The die is 5,323.20 x 1,239.84 um, 6,599,916 um2, and 4.29 times as long as
it is tall. Of the 0.329 mm2 that it gives up, 0.148 mm2 comes from the
width (four partition columns of 19.2 um, the two channels between macro
backs at 9.6 um each, and 20.16 um of the logic between the pairs) and
0.181 mm2 from the height (three partition rows, four corridor rows and two
rows of the south strip). The top's room is 1,925,600 um2, which its cells
fill to 66.7%. The partitions' edges lie on the 0.48 um site grid, so the
four are placed without mirroring and keep their pins on track. The macros
need no site alignment.

8.2 Partition
-------------

The banks stand upright against the north edge of the core, bank 0 on the west
with its pins facing east (R90) and bank 1 on the east with its pins facing
west (MXR90). Both pin edges face the column of 293 um between them, and a
data bit sits at the same height in both banks. Below the banks a band of
297 um across the whole width holds the input, block register, code window and
tree. The accumulators follow the two pin edges up the column, each bank's
read registers, adder and write registers beside its own pins, and the dump
register sits at the top of the column, under the north pins. Data thus flows
from south to north without turning back.

The 127 dump, configuration, status, clock, reset and scan pins are on the
north edge over the column, and the 27 sample pins are on the south edge in
its middle 60 um. No pin faces a neighbouring partition. Because the flow runs
up the column, the partition routes mostly on its vertical layers, and global
routing offers 58% of Metal2 and 90% of Metal4 to the router (55% of Metal2
until release 1.4, before the spare modules of section 13.1).

The clock pin, 0.8 um wide on Metal4, stands alone in the middle of the
north pins, with no other pin and no cell within 10 um of it and 12 um
below it. The partition's abstract keeps its real shapes within 10 um of its
edge and closes the rest. The top's clock wire to each partition thus ends
in a gcell with room for the tree's double spacing. With the pin packed
among the others, under an abstract that closed every layer up to the edge,
that gcell had one track, and the top's global route took the rule off the
four partitions' clock nets (run record R15).

8.3 Top region and corridor
---------------------------

The eight corner-turn macros stand upright on the south edge of the top
region, in four pairs from west to east for channels 0, 1, 2 and 3. In each
pair the west macro faces east (R90) and the east one west (MXR90), 100 um
apart. The gap holds the pair's read and write registers along the pin edges,
and it carries both macros' data, address and control to its mouth at the top,
which opens into the logic above the macros. A strip of 30 um down the middle
of each gap is kept free of cells for these wires. The gap keeps its 100 um,
since both macros' 256 data nets and their address and control leave each
gap at its mouth on Metal2 and Metal4, and the gap's vertical tracks outside the strip also
serve the registers' own wiring. The pairs' backs stand 9.6 um apart, the
two halos, because no pin or bus lies between them. Above the macros a band
of 443 um across the top region, and the 567 um between the pairs of
channels 1 and 2, hold the FFT, bin power, mode trackers, profile power, report logic and
APB registers. The north-edge ports sit over the top region, from the first
pair to the last, each near the logic that it serves.

Samples enter on the south edge below each partition's sample pins, through
an opening of the south strip that holds their port buffers and nothing else.
The corridor over the partitions is closed to cells except for the
receivers' regions (section 8.1). The channels beside P1 and P2 reach up to the corridor, where the buses of
the outer channels turn down into the top region.

Where the buses turn, cells are placed at a lower density, so that every
clock net keeps the tree's spacing rule through the global route without an
edge over capacity. The corridor's two mouths into the top region, 80 um wide
and 40 um each way from the partitions' north edge, are filled to at most
50%, and the logic beside the top 60 um of each macro pair, 40 um wide, to
at most 60%. Metal5 over the top 9 um of each pair and its halo carries no
wire, since clock wires there wove between the vias down to the last macro
straps and lost their spacing rule in the detailed route (run record R15).

8.4 Trials
----------

Each level's outline was judged by trials before it was routed for release:
placement, the clock tree, timing repair and global routing with the flow's
own settings and the sign-off constraints (uncertainty and 5% derate), then
detailed routing and the flow's last timing for a trial whose global route
left no gcell edge over capacity. The flow stops at global routing when an
edge is over. Candidates ran side by side at a fixed thread count on release
1.3's netlists (run record R18).

The partition came first, since the top reads its views. With the column
24 um narrower and four rows fewer (68.6%), global routing left one Metal2
edge over in the column beside bank 1, and its tightest gcell was 109%, so
routing in the column peaked as its narrower width foretold. With the
column 19.2 um narrower and three rows fewer (67.1%, Table 11), no edge was
over, the tightest gcell was 103%, detailed routing left no violation, and
the flow's last setup slack was +0.648 ns.

On that partition the top was tried with the corridor at 33 and 35 rows,
the logic between the pairs of channels 1 and 2 at 534.56 to 567.20 um, and
the die between 6.588 and 6.600 mm2. Every trial at the top's release 1.3
grid left two to four gcell edges over, where their places were kept all in
the macro gaps, at their mouths or at the top of a pin edge. Density caps on
the top of the gaps or on the logic over their mouths moved the edges or
stopped the clock tree, which then found no tree net within its radius of a
corner-turn macro's clock pin. The cause was the grid: every TopMetal1 strap
drops a via stack onto each rail of its net, which closes the Metal2 and
Metal4 tracks under it, and at the top's pitch of 25 um the stacks took
about a fifth of the vertical tracks. At the partition's pitch of 50 um
(section 9), the outline of Tables 12 and 13 left no edge over, with its
tightest gcell at 118% in the receivers' region over P1, detailed routing
left no violation, and the flow's last setup and hold slacks were +0.122
and +0.034 ns. The same grid with the 35-row corridor still left three
edges over, two in a gap and one at P1's north edge, with its logic
between the pairs 32.64 um narrower.

The IR limit stays shared 1.5% to each level. The partition's grid is
unchanged, and it draws the same current over a smaller core.

9. Power grid
=============

9.1 Partition
-------------

The partition's grid has Metal1 rails along the rows, horizontal Metal5
straps and vertical TopMetal1 straps. The TopMetal1 straps are the
partition's supply pins and reach the rails by stacked vias. The Metal5
straps cross them and are joined to them by vias at every crossing, so the
two layers form one mesh over the logic. Metal5 runs along the rails and has
no vias of its own down to them, so the cells' current still comes down the
TopMetal1 via stacks, and the mesh only shares it between TopMetal1 straps. A Metal5 pair repeats every 14 rows, with
the VSS strap centred on a VSS rail and the VDD strap seven rows above it on
a VDD rail, so that no TopMetal1 via stack down to a rail passes through a
strap of the other net.

The banks stand upright, so their Metal4 supply pins run east to west. They
are 2.81 um wide, and VDD and VSS alternate every 5.62 um. A VDD column is
two pins, the periphery's ``VDD!`` (38.8 um) and the array's ``VDDARRAY!``
(145.9 um), both tied to VDD, and a VSS column is one pin ``VSS!`` of
191.3 um. Metal5 straps as wide as the pins lie on every second pair and are
joined to them by vias along each pin's whole overlap (486 cuts on a
``VDD!`` pin and 1,824 on a ``VDDARRAY!`` pin), with none over the gap
between the two. The grid script reads the runs from the bank's own pins: 16
pairs from the bank's south edge and 16 from 430.4 um above it. The eight
irregular pins in the middle of the bank, and the regular ``VSS!`` pin at
423.4 um next to them, take no strap. The TopMetal1 straps cross the bank straps
as they cross the mesh.

The grid of both levels is given in Table 14. Offsets are to a strap's centre,
from the core's west or south edge.

Table 14. Power grid.

==============  ==========  =========  =======  ========  =====================================
Level           Layer       Direction  Width    Pitch     Placement
==============  ==========  =========  =======  ========  =====================================
both            Metal1      east-west  0.44 um  3.78 um   rails on the rows
``ssc_chan``    Metal5      east-west  1.80 um  52.92 um  VSS at 7.56 um, VDD 26.46 um above
``ssc_chan``    Metal5      east-west  2.81 um  22.48 um  on the banks' supply pins
``ssc_chan``    TopMetal1   north      2.40 um  50 um     VSS at 10 um, VDD 25 um east, pins
``lokrum_ssc``  Metal5      east-west  1.80 um  52.92 um  as in the partition, top region only
``lokrum_ssc``  Metal5      east-west  2.81 um  22.48 um  on the corner-turn macros' pins
``lokrum_ssc``  TopMetal1   north      2.40 um  50 um     VSS at 10 um, VDD 25 um east
``lokrum_ssc``  TopMetal2   east-west  8.00 um  60 um     over the whole strip, pins
==============  ==========  =========  =======  ========  =====================================

9.2 Top
-------

The top repeats the partition's rails, mesh, macro straps and TopMetal1
straps in the top region, the room between P1 and P2 that holds its logic
and its macros. Releases 1.0 to 1.3 had the top's TopMetal1 straps at twice
the partition's rate. Each strap drops a via stack onto every rail of its
net, which closes the Metal2 and Metal4 tracks under it, and in the denser
outline of release 1.4 the stacks at a 25 um pitch left the global route
over capacity in the macro gaps (section 8.4). The mesh there runs from the
partitions' south edge to their north edge. Horizontal TopMetal2 straps run over
the whole strip, land on the partitions' TopMetal1 pins and are the top's
supply pins. The corridors over P0 and P1 and over P2 and P3, the channels
beside them and the south strip get no Metal5 straps. Of these, only the
receivers' regions, the lane and the south strip's openings have rows, for
the dump receivers, the lane's buffers and the sample port buffers, and the
TopMetal1 via stacks reach them every 25 um. The plain channels have no
rows. The corridors' Metal5 tracks carry the
outer channels' buses along the strip, where global routing is tightest. A
pair there would take about a tenth of those tracks. Above the partitions'
north edge the same buses turn down into the top region and meet its north
ports, and a mesh strap there left the global route three gcell edges over
capacity. The grid script builds
the mesh over the whole core and then cuts it back to the top region.

Rows, and with them rails and via stacks, are kept only where cells may
stand, so that the rest of the corridor, the plain channels and the gaps'
routing strips keep all their tracks for wires.

TopMetal2 lines that run side by side for more than 50 um, one of them wider
than 5 um, are kept at least 5 um apart (TM2.bR). This sets the 6 um space
within a VDD and VSS pair of 8 um straps. The pairs repeat every 60 um,
which gives 21 straps a net and, fed at both ends, keeps the drop along them
within the top's share (9.3). A script of the project measures the spacing on
the final layout, straps and rings included.

9.3 Currents and tracks
-----------------------

The straps are sized from the workload power of run R11 at 1.2 V. A
partition draws 27.3 mW (22.8 mA), of which each bank takes 7.1 mW (5.9 mA)
and the logic 13.0 mW (10.8 mA). The whole design draws 131.3 mW (109 mA).
The kit allows 2 mA per um of width on Metal5, 15 on TopMetal1 and 16 on
TopMetal2. Its via limits, read per um2 of cut, give 0.014 mA per Via4 cut
and 0.25 mA per TopVia1 cut. The loads of the
busiest straps are given in Table 15.

Table 15. Strap loads at the workload power of R11.

=========================  ===============  ===============
Strap                      Load             Limit
=========================  ===============  ===============
partition TopMetal1        22.8 / 14 VDD    36 mA
                           straps = 1.6 mA
bank Metal5                5.9 / 32 VDD     5.6 mA, and
                           straps = 0.18    486 or more
                           mA               Via4 cuts
mesh Metal5, one           none in normal   3.6 mA
TopMetal1 pitch            use, a 50 x
                           52.92 um tile
                           (0.06 mA) where
                           a stack is lost
top TopMetal2              109 / 21 VDD     128 mA
                           straps = 5.2 mA
=========================  ===============  ===============

No strap is near its current limit, and a bank strap's cuts carry under
1 uA each, so the widths are set by the vias and the tracks. A 1.80 um mesh strap holds a row of two TopVia1 cuts at each
crossing with room for the enclosure, and a wider one would close more
tracks for current that it does not carry. A 1.80 um strap and its spacing close 6 of the
0.42 um Metal5 tracks, so a pair takes 12 of the 126 tracks of its pitch,
9.5% of the Metal5 over the logic. The bank straps take 16 of every 53.5
tracks, 30% of the Metal5 over the banks, which no signal needs to cross. In
run R11 the partition's signals used 74 mm of Metal5, 4% of its tracks, and
the global router's Metal5 adjustment of 0.15 is kept. With the straps (run
R14) they used 76 mm, the top's global route still had no edge over
capacity, and neither level's detailed route left a violation.

The drops of the two levels add at a partition's cells, so the 3% static IR
limit per rail is split 1.5% (18 mV) to each level. Each level is analysed at
the workload power and fed only where its supply enters it. TopMetal2 is the
top metal, so the chip can reach the top's straps only at their ends, and the
top is fed at both ends of every strap, on a square of the strap's width at
the die edge (42 points on each net). The partitions enter the top's
analysis as loads at the power of their own run. A partition is fed where the
top's TopMetal2 straps cross its TopMetal1 pins and are joined to them by
vias. The four partitions stand at the same height without mirroring, so all
four see the same crossings: 18 straps of each net over its 13 VDD and 14
VSS pins, or 234 and 252 points. A script of the project derives the points from the final
layouts of both levels, and fails if a point lies on no wire of its net or a
crossing holds no via.

In the feed-point analysis of release 1.4's layouts (run record R18) the top
drops 3.49 mV (0.29%) on VDD and 3.30 mV (0.28%) on VSS, with its TopMetal1
straps at 50 um (0.27% in release 1.3 at 25 um). Both worst cells lie in the
gap of channel 3's corner-turn pair (x = 3,655 um, y = 642 um on VDD and
x = 3,706 um, y = 427 um on VSS). The partition drops 0.54 mV (0.045%) on VDD
and 0.39 mV (0.032%) on VSS, both in the column of logic (x = 210 um,
y = 915 um and x = 468 um, y = 707 um in its own coordinates). A TopMetal1
pin carries little current between crossings 60 um apart, so the partition
drops nearly what it dropped with its whole pins as sources. Added at each
partition's pins, the two levels come to at most 3.15 mV (0.26%) on VDD and
2.87 mV (0.24%) on VSS, both at P1, against 36 mV. P0 and P3, nearest the
feeds, see at most 1.85 mV.

The top's drop stays well below that of an evenly loaded strap, because the
partitions draw 87% of the current and stand within 1,374 um of either end, so
the middle of a strap carries little. Fed from its west ends alone, the top
drops 20.7 mV (1.72%) on VDD and 19.8 mV (1.65%) on VSS at P3, over its share,
so the integration notes ask for a feed at both ends of every strap.

10. Timing budgets
==================

The budgets are derived at the slow corner (1.08 V, 125 C) with the
7.8125 ns period, 0.25 ns setup uncertainty and 5% derate. A scan flop there
takes about 0.5 ns from clock to output and 0.4 ns of setup, which leaves
(7.8125 - 0.25 - 0.9) / 1.05 = 6.3 ns of logic per cycle. The first budgets
are given in Table 16. Hold is also checked at the fast corner.

Table 16. First timing budgets at the slow corner.

==============  ==================================  =========================
Path            Derivation                          Budget
==============  ==================================  =========================
bank read       ``A_CLK`` to ``A_DOUT`` 6.42 to     multicycle path of two
                6.73 ns, 7.07 ns derated, leaves    cycles (4.2), about
                7.5625 - 7.07 - 0.4 = 0.1 ns in     7.9 ns of slack
                one cycle
corner-turn     6.78 ns derated, 7.5625 - 6.78 -     one cycle, macro
read            0.33 = 0.45 ns, less 0.2 ns of      clocked 0.25 ns ahead
                clock derates, plus the 0.25 ns     of its capture
                lead                                registers (6.1)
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

The plan's outline followed from the planned counts: a partition of 880 x
1,140 um and a top region of 1,700 x 1,255 um at 63% utilization, 18.5 um2 and
19.6 um2 a cell. Section 8 derives the outline from the measured areas
instead.

The first synthesis (run record R01) gave the figures of Table 17. The
``lokrum_ssc`` rows count the top logic without the partitions, and the cell
areas count every flip-flop as the scan flop that replaces it.

Table 17. Sizing after the first synthesis.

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
outlines of section 8 are derived from these areas, and the floorplan
scripts repeat the derivation in their settings.

12. RTL freeze
==============

The RTL is frozen at commit ebfc67e. Both benches pass on it with 100% of
lines covered at both levels, 100% and 99.3% of branches, and 90% and 93% of
mutants caught, and every surviving mutant has a test or a written reason
(run record R03). From this commit on, an RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

One change was made next. At commit 629d1ae each dump receiver got a
release flop of its own in the reset pipeline (section 6.2), because the
top's sign-off report showed the core reset's release reaching a receiver
through about forty repair buffers, 6.6 ns of the 7.8 ns period. The
release reaches every port at the same edge as before.

Two more changes were made for release 1.2, at commits 900a49c (partition)
and 4a21692 (top), for the clock gating of section 6.3. The reason is the
per-instance power of run record R14, which showed enable flops clocked on
every edge, and the clock gating review (design review, section 6). Each
gate's enable is the OR of every branch that loaded its group in release
1.1, clears included, and each gated block keeps its asynchronous reset.
Table 18 gives the partition's groups and Table 19 the top's. The duty is the
share of ``clk`` cycles in which the enable is high in the workload of
release 1.1, read from that run's activity.

Table 18. Gated groups of ``ssc_chan``, release 1.2.

===================  ====================================  =====  ======================================  ========
Unit                 Registers                             Flops  Enable                                  Duty
===================  ====================================  =====  ======================================  ========
``code_generator``   ``seed``, ``code_mask``,              36     ``capture``                             8.2e-6
                     ``code_poly``
``code_generator``   ``state``, ``half``                   13     ``store`` (the chip register's gate)    0.030
``code_generator``   ``start_state``, ``start_half``       13     ``store_first``                         9.2e-4
``sweep_sequencer``  ``last_tap``                          10     ``capture``                             8.2e-6
``chan_input``       ``index``                             5      ``(~run_enabled & ~capture) |           0.030
                                                                  (store & ~strobe)``
``chan_input``       ``periods``                           5      ``capture``                             8.2e-6
``chan_input``       ``epoch_count``                       4      ``capture | counted``                   1.2e-4
``chan_input``       ``epoch_index``                       5      ``interval_end``                        1.2e-4
===================  ====================================  =====  ======================================  ========

The partition gains seven gates and moves 91 flops off the free clock. The
sequencer's ``tap`` (duty 0.94) and the accumulator's ``row`` (0.93, since
each bank is read on one parity and written on the other) stay free, as do
the tap tags and the accumulator's ``access`` and ``write``, loaded on every
edge, and groups under 4 flops. The dump output asserts that ``dump_i`` and
``dump_q`` are zero while ``dump_valid`` is low. The window's
``back_state`` (12 flops) loads on every second shift behind the window's
gate. A gate of its own would narrow its load condition below that of
release 1.1, so it was left as it is.

Table 19. Gated groups of ``lokrum_ssc``, release 1.2. Counts are per
instance of the unit, per channel in the corner turn and bin power unit.

=================  ====================================  =====  ==========================================  ========
Unit               Registers                             Flops  Enable                                      Duty
=================  ====================================  =====  ==========================================  ========
``mode_tracker``   ``threshold``, ``search_last``,       36     ``capture``                                 1.9e-6
                   ``window_limit``
``mode_tracker``   ``window``                            10     ``capture || (power_valid && power_last     1.2e-4
                                                                && strongest_valid)``
``mode_tracker``   ``entry_valid``                       8      ``capture || report_next ||                 2.9e-3
                                                                candidate_valid``
``mode_tracker``   ``report_number``                     8      ``capture || report_next``                  1.2e-4
``profile_power``  ``next_tap``                          10     ``power_valid``                             0.123
``profile_power``  ``report_number``                     8      ``capture || (power_valid && power_last)``  1.2e-4
``profile_power``  ``pshift``                            5      ``capture``                                 1.9e-6
``dump_receiver``  ``arrive_i``, ``arrive_q``            64     ``dump_valid || arrive_valid || settle``    0.123
``dump_receiver``  ``dshift``                            5      ``capture``                                 1.9e-6
``corner_turn``    ``next_tap``, ``writing``             11     ``arrive``                                  0.123
``corner_turn``    ``frame_start``                       10     first word of a frame, ``capture[c]``       1.2e-4
``corner_turn``    ``period``                            5      last word written, ``capture[c]``           1.2e-4
``bin_power``      ``fshift[c]``                         5      ``capture[c]``                              1.9e-6
``bin_power``      ``frame_number[c]``                   8      ``capture[c] || frame_done``                5.6e-6
``doppler_fft``    ``read_enable``, ``read_count``       11     ``start || read_enable``                    0.015
``doppler_fft``    ``read_channel``, ``read_window``     12     ``start``                                   1.5e-5
``doppler_fft``    ``lead``                              6      ``start || (lead != 0)``                    9.6e-4
``doppler_fft``    ``a_valid``, ``a_count``              11     ``(lead == 17) || a_valid``                 0.015
``doppler_fft``    ``out_valid``, ``out_count``          11     ``(lead == 1) || out_valid``                0.015
``doppler_fft``    ``out_channel``, ``out_window``       12     ``lead == 1``                               1.5e-5
``report_source``  slot pointers, ``held_valid``,        13     ``accept || pop``                           0.031
                   ``entry_last``, ``entry_loss``
``gray_counter``   ``gray``                              8, 16  ``clear || (step && !at_limit)``            1.3e-4
=================  ====================================  =====  ==========================================  ========

The top gains 88 gates and moves 1,128 flops off the free clock. A Gray
count is computed from its own register in the same cycle, so it needs no
delayed enable. The APB copies' held registers stay free, because their
condition (two equal samples) is high in nearly every ``pclk`` cycle, as do
the pipeline stages, the receivers' valid, first and last flops, the report
sources' ``count``, and groups under 4 flops. The 4-flop ``enable_reg`` on
``pclk`` meets the rule but saves about 5 uW and was left free.

Release 1.3 makes two functional changes, for the test reason of section
6.4 and so that software can tell the releases apart. Each clock gate's test
enable takes ``scan_en`` alone at both levels, and the ID register reads
0x4C4B5302, whose revision field (bits 7:0) was 0x01 in releases 1.0 to
1.2. Release 1.3 made both as an ECO on release 1.2's routed layouts, with
the changes as patches that its build applied to a copy of the sources
(run record R17, commit ccc91d9). From release 1.4 both changes are part of
the sources, and the layout is built from them. Release 1.4 changes no RTL,
so the ID keeps revision 0x02.

Release 1.5 changes the RTL once more, for the metal-only changes of
section 13: the ID register's revision field comes from eight
``revision_bit`` wrappers of tie cells and a buffer (section 13.2). The ID
still reads 0x4C4B5302, and ``make equiv-release`` proves both levels equal
to release 1.1's RTL with that ID.


13. ECO provisions
==================

From release 1.5 both levels carry, in their base layers, what a late fix
needs so that it can be made by a change of the metal and via layers alone:
spare cells near every register, a revision field that a metal change can
step, and decoupling cells in the room that the routing leaves. The
function, outline, pins and grid are those of release 1.4. The top's pins
are set from a file written from release 1.4's layout (``make
pin-positions``), since the pin placer moved every north pin for the
netlist of the revision cells.

13.1 Spare modules
------------------

A spare module holds the cells that a fix of release 1.3's kind needs (a
few gates and a register or two in one region), as given in Table 20. Every
register of both levels' final layouts is an ``sg13g2_sdfrbpq_1`` or
``sg13g2_sdfrbpq_2``, the scan flop with reset that the scan swap puts in
for each flip-flop, so the module's flops are that cell at the smaller
drive.

Table 20. Content of one spare module.

====================  =====  =========  ==========================
Cell                  Count  Area, um2  Function
====================  =====  =========  ==========================
``sg13g2_inv_2``      2      14.52      inverter
``sg13g2_buf_2``      1      9.07       buffer
``sg13g2_nand2_1``    2      14.52      NAND2
``sg13g2_nor2_1``     2      14.52      NOR2
``sg13g2_a21oi_1``    1      9.07       AND-OR with inverted output
``sg13g2_o21ai_1``    1      9.07       OR-AND with inverted output
``sg13g2_mux2_1``     1      18.14      2-to-1 multiplexer
``sg13g2_xor2_1``     1      14.52      XOR
``sg13g2_sdfrbpq_1``  2      127.01     scan flip-flop with reset
``sg13g2_tielo``      4      29.03      tie to VSS for the inputs
total                 17     259.46
====================  =====  =========  ==========================

Every input of a spare is tied low, the flip-flops' clock, reset, data,
scan data and scan enable included. The 32 inputs of a module share its four
tie cells, eight to each, because the kit's fanout limit of 8 binds tie
cells too. A tied flop is held in reset with no clock, so it never toggles
and its output is defined. Every output is left open. A metal change frees a
pin by cutting it from its tie net, and the tie cell stays. A constant 1
for a fix costs a spare inverter on a tie. The spares are placed after the
scan chains are stitched and with their clock pins on tie nets, so no chain
and no clock tree takes them. The gates and tie cells are dont_touch, so
that no repair resizes, moves or buffers them. The flops are not, because
the clock tree builder stops on a dont_touch flip-flop, and no repair has a
path through them.

The regions follow the floorplan of section 8. Each region is split into
columns x rows equal parts with a module at the centre of each, and the
count is the smallest whose parts keep every point of the region within
140 um of a module's centre, the Manhattan distance being half the part's
width plus half its height. A module's cells take legal sites on up to five
rows of its part around the centre, 17.28 um wide (39 um on the two rows of
the corridor's lane). In the partition the modules go in after the timed
placement and its repairs, are fixed there, and the legalizer moves the
logic off them. A register is thus within 160 um of a spare flop: the
140 um, up to 18 um from the module's centre to the centre of its farthest
flop, and 2 um of snapping to rows and sites. At the top the macro gaps and
the lane are too full for that, and the FFT's read paths from the corner
turn lost 0.14 ns when every module was fixed before the timed placement.
So the modules of the gaps and the lane are fixed right after the first
global placement, which orders the chains, and the timed placement spreads
the logic around them, while the other modules go in once the logic is
legal and settle into free sites near their places with the logic locked.
The legalizer moves a settled module's cells by up to about 45 um, so the
top's reach is 200 um. Trials of other arrangements are in run record R19.
The spare check measures the reach between cell centres, in Manhattan
distance. A spare that a fix has used counts as a register from then on.
Wire of 200 um adds about 0.12 ns at the slow corner. Tables 21 and 22 give
the regions.

Table 21. Spare regions of ``ssc_chan``.

==========  ====================  ==============  =======  =========
Region      Box, um               Grid            Modules  Farthest
==========  ====================  ==============  =======  =========
band        2.40, 3.78 to         4 x 3           12       133.9 um
            678.24, 300.38
column      193.74, 300.38 to     2 x 6           12       138.7 um
            486.90, 1,084.86
total                                             24
==========  ====================  ==============  =======  =========

The column's two files of modules stand 73 um from the banks' pin faces,
clear of the accumulators' registers and of the pin access beside the
banks' halos. With one file, at the column's middle, the farthest point is
146.6 um across, beyond the spacing.

Table 22. Spare regions of ``lokrum_ssc``.

==============  =======================  ==============  =======  =========
Region          Box, um                  Grid            Modules  Farthest
==============  =======================  ==============  =======  =========
gap0 to gap3    macro gap up to 102.8    2 x 3 each      24       139.4 um
                under its mouth,
                100 x 686.22
between         2,378.00, 3.78 to        4 x 6           24       136.7 um
                2,945.20, 792.80
upper           1,373.28, 792.80 to      20 x 3          60       138.3 um
                3,949.92, 1,236.06
recv0 to recv3  receiver's region,       3 x 1 each      12       102.7 um
                480 x 45.36
lane0, lane1    corridor's lane over     6 x 1 each      12       118.0 um
                P0 and P1, P2 and P3,
                1,370.88 x 7.56
total                                                    132
==============  =======================  ==============  =======  =========

A gap's modules stand in two files, 25 um each side of its middle, since
the middle 30 um is kept free of cells for the macros' buses (section 8.3).
One file would put every module into that strip. They stop 102.8 um below
the gap's mouth, which carries both macros' buses out and overflowed in
global routing with modules in it. The registers there are within reach of
the band's modules above the macros. The receivers' regions hold
their receivers and, from this release, each its own three spare modules.
The corridor's lane, two rows along the partitions' north edges, takes the
clock tree's and the repairs' buffers and also about a hundred registers
that the placer sets there (APB synchronizers and profile power stages),
some over 200 um from a receiver's modules, so it has modules of its own.
The south strip holds only the sample ports' buffers and gets none.

The count follows the registers' density. The gaps, whose pin edges are
lined with the corner-turn registers, get a module per 9,800 um2, and the
band above the macros a module per 18,600 um2. The partition's 24 modules
are 408 cells and 6,227 um2, 1.9% of the 321,900 um2 of logic cells in
release 1.4's final layout (buffers and ties included, fill, antenna and
decoupling cells not; run record R18), and the top's 132 modules are 2,244
cells and 34,249 um2, 2.3% of its 1,499,800 um2. The plan of about 2% thus puts a
module within the reach of every register, which the room of release 1.4's
outline absorbs (section 13.4). The top takes more than 2% because its
registers spread over more regions, the lane among them.

A fix that uses a spare gate cuts its inputs from the tie net and routes its
new connections on Metal2 to Metal5. A fix that uses a spare flop also joins
its clock pin to a leaf net of the clock that the fixed logic runs on, the
leaf of the same clock gate where that logic is gated, and its reset pin to
the nearest leaf of its domain's reset tree. It joins a scan chain of its own
clock domain, with its scan enable on the level's ``scan_en`` tree and its
scan data and output spliced into that chain, so that scan stays full. The
change is then signed off as a new release of the level: timing in every
mode and corner, since one more sink and up to 200 um of wire move the other
sinks of its leaf, and the scan shift simulation through every chain.

13.2 Revision field
-------------------

The ID register's revision field (bits 7:0, interface datasheet, register
map) comes from eight ``revision_bit`` wrappers, one a bit. Each holds a
tie-high cell, a tie-low cell and a buffer, and the buffer's input is wired
to the tie that gives the bit's value, 0x02 in this release. Synthesis keeps
the three cells and their nets under dont_touch, so that no constant reaches
the read logic, which takes each buffer's output as a signal. The layout
keeps them dont_touch from the floorplan on, sets both ties beside their
buffer after placement and fixes the three where the legalizer settles
them, within 20 um of each other, which the spare check holds. A metal-only
change moves a bit by cutting the buffer's input from one tie's output and
joining it to the other's, at most 20 um of Metal2 and its vias, so that a
new mask set of the metal layers reads a new revision.
The design code in bits 31:8 is constant logic and does not change.

13.3 Decoupling
---------------

The slow corner's 1.08 V is 10% under the nominal 1.20 V, and it covers the
supply's own tolerance, the static drop and the dynamic droop together. The
block takes the supply at its bumps as held within 3% of 1.20 V by the chip
(integration datasheet). The static drop is limited to 3% a rail and reads
0.5% for both rails together (section 9.3), which leaves the dynamic droop a target of 6% of VDD,
72 mV.

At each rising clock edge the clock trees and registers draw about half of
their charge per cycle within a nanosecond, the other half coming at the
falling edge. Each macro draws its access charge over its access, 3.83 ns
at the typical corner, and the other logic over the cycle. The supply above
a level gives the mean current, and the level's own capacitance between VDD
and VSS gives the rest. Table 23 gives the budget from the workload power of
release 1.4's sign-off run at the typical corner (run record R18), with the
charge per cycle P / (V f) of each group (``make decap-budget``).

Table 23. Decoupling budget from release 1.4's sign-off power.

=====================================  ============  ==============
Quantity                               ``ssc_chan``  ``lokrum_ssc``
=====================================  ============  ==============
clock trees and gates, per cycle       14.8 pC       52.9 pC
registers, per cycle                   37.2 pC       31.5 pC
macros, per cycle                      92.9 pC       0.1 pC
other logic, per cycle                 26.3 pC       19.4 pC
charge in the first ns                 53.6 pC       44.7 pC
mean supply in that ns                 21.9 pC       13.3 pC
excess over the mean                   31.7 pC       31.4 pC
wire capacitance                       132.0 pF      796.0 pF
input capacitance of the cells         154.3 pF      662.1 pF
capacitance switched per cycle         65.3 pF       86.5 pF
intrinsic decoupling                   110.5 pF      685.8 pF
needed at 72 mV                        440.6 pF      436.4 pF
=====================================  ============  ==============

The intrinsic decoupling is half of the input and wire capacitance of the
nets that keep their level in a cycle (the share not switched), since a held
net couples one rail to the other through its driver and the gates that it
drives. The macros' own arrays are not counted, since their abstract views
do not give them, so the figures are estimates on the safe side.

Alone, a partition needs 330 pF of decoupling cells, more than its free
sites hold, and the top needs none. The four partitions and the top switch on
the same edge, and their grids are joined by the TopMetal2 straps, whose
twenty straps a rail, 8 um wide at 0.0145 ohm a square, carry a
partition's excess of 32 mA from the middle of the top region, 1.6 mm
away, with about 0.15 ohm, 5 mV. With the die's capacitance in the
nanosecond thus pooled, the die's excess of 4 x 31.7 + 31.4 = 158.3 pC needs
2,199 pF at 72 mV. Intrinsic decoupling gives 4 x 110.5 + 685.8 = 1,128 pF,
so the decoupling cells must add at least 1,071 pF. Every gap of four sites
or more takes a decoupling cell, 179 pF in each partition and 649 pF at the
top, so the die has 1,366 pF of decoupling cells. With release 1.5's own
sign-off power and parasitics the die needs 1,097 pF of cells, so it has 25%
over the need, and its estimated droop is 5.4% of VDD (8.3% if half of each
macro access fell in the first nanosecond, and 11.8% without the cells; run
record R19). The partition's go in
before its detailed routing. The top's go in after its timing ECO's rounds
and before the ECO's last detailed route, since put in before the first
route they left the ECO's hold buffers beside the corner-turn macros no free
site (run record R19). Plain fill takes the sites left.

The kit's ``sg13g2_decap_8`` and ``sg13g2_decap_4`` give 35.5 fF and
17.9 fF at the typical corner (33.8 and 17.1 fF slow, 36.9 and 18.6 fF
fast), from a SPICE analysis of their netlists (``make
decap-capacitance``). They are placed before detailed routing, which keeps
them clean of the kit's Metal1 spacing rule (M1.b), where the drop map of
the power grid is highest. Each leaks 791 pW and 396 pW at the typical
corner, which the power figures of sign-off include. The droop is estimated
here and is not measured, since sign-off analyses the static drop only.

13.4 Room
---------

The spares and decoupling cells come out of the room that the fill cells
took in release 1.4. The utilization of section 8, which the floorplan check
holds, is taken at the floorplan, before the spares are placed, and is
unchanged. Table 24 gives the cells after routing.

Table 24. Cells after routing, releases 1.4 and 1.5 (run records R18 and
R19).

=====================================  ============  ============  ==============  ==============
Figure                                 ``ssc_chan``  ``ssc_chan``  ``lokrum_ssc``  ``lokrum_ssc``
                                       1.4           1.5           1.4             1.5
=====================================  ============  ============  ==============  ==============
utilization at the floorplan           67.1%         67.1%         66.7%           66.8%
logic cells, spares included           321,889 um2   332,583 um2   1,499,778 um2   1,528,637 um2
spare cells                            0             6,227 um2     0               34,249 um2
decoupling cells                       0             65,906 um2    0               238,877 um2
                                                     (6,117)                       (22,066)
decoupling capacitance, typical        0             179.0 pF      0               649.3 pF
logic share of the room                74.8%         77.3%         77.9%           79.4%
share of the room with decoupling      74.8%         92.6%         77.9%           91.8%
=====================================  ============  ============  ==============  ==============

Without the spares, the partition's logic grew by 4,467 um2 of repairs and
the top's fell by 5,390 um2 of buffers of the repairs and the timing ECO.
The top's utilization at the floorplan rose by 0.1 point with the revision
cells and the synthesis around them.

14. Release 1.6: metal-only change of the mode rule
===================================================

Release 1.6 changes the mode rule of the top's four mode trackers on release
1.5's routed top, as a change after tape-out would be made. Only metal and
via layers change. No cell is added, removed, moved or resized, fill and
decoupling cells included, and the partition keeps release 1.5's layout,
abstract and views. The RTL and bench changes are the patches in ``eco/``.
At release 1.6's commit d37f585 make applies them to a copy of the sources,
after it has built release 1.5 from ``rtl/``, ``tb/`` and the layout
scripts. From release 1.7 on the sources hold them (section 15).

14.1 Rule
---------

A tap t from 1 to R-2 is a mode when ``P(t) >= THRESHOLD``,
``P(t) > P(t-1)`` and ``P(t) >= P(t+1)``. Taps 0 and R-1 are never modes
(interface datasheet, section 3.3). Releases 1.0 to 1.5 searched taps 0 to
R-1 with ``P(-1) = P(R) = 0``: a slope cut at R was reported as a mode at
tap R-1, and with R = 2L a path across the wrap was reported twice. The mode
report, the window placement and the map are otherwise unchanged. A path
whose peak lies at tap 0 or tap R-1 is no longer reported at all. With
R = 2L this includes a path that peaks at tap 0 across the wrap, which
releases 1.0 to 1.5 reported at taps 0 and R-1. The ID register reads
0x4C4B5303, set by the revision cells alone.

In the RTL the tracker judges tap t when tap t+1 arrives. The inner rule now
needs ``power_tap > 1`` where it needed ``power_tap != 0``, and the end rule,
which judged tap R-1 on its own arrival, no longer makes a candidate valid.
The end rule still steers the candidate's power and tap, as the multiplexers
of release 1.5's layout keep doing. Their outputs are stored only under a
valid candidate, and the end rule and the inner rule exclude each other
(``P(R-1) > P(R-2)`` against ``P(R-2) >= P(R-1)``), so the steered data is
never used. Keeping it lets the equivalence proof pair every register of the
layout with the patched RTL.

14.2 Netlist change
-------------------

Synthesis gave each channel's candidate-valid logic its own structure, so
the change is derived for each channel from release 1.5's final netlist by
``flow/lokrum_ssc/eco_plan.py``. It evaluates every net of the top on 1,024
biased random values of the named registers of a channel (powers,
threshold, taps, tags and valid), and finds nets by their function:

* the root, the one net that carries the old candidate-valid function
  ``valid and (inner or end)`` in either polarity and whose driver takes no
  such net. Every load of the old rule hangs below it.
* the root driver's input that carries ``valid``. It takes
  ``valid and not tap 1``, made by spare gates from the element-1 decode of
  the profile's beat assembly (``power_tap[2:0] = 1``, in its first,
  inverted form, which arrives earliest), its first-beat decode
  (``power_tap[9:3] = 0``) and an existing ``valid`` or ``not valid`` net.
  ``power_tap = 1`` is exactly element 1 of the first beat.
* one input pin, within four gates ahead of the root, that carries the end
  rule. It takes another input net of its own gate, or the valid net,
  whichever makes the root the new rule on every vector.

The planner accepts a plan only when the edited netlist gives
``valid and inner and power_tap != 1`` at the root on every vector, and
when every net outside the root's fanout keeps its value, unless all its
loads lead only to the root (the end rule's gate). The proof is the
equivalence of the final netlist with the patched RTL. Each
spare gate is the free spare of its kind nearest to the drivers of its
inputs, and the gate that drives the root also counts the root twice. Table
25 gives the change as planned on release 1.5's final top.

Table 25. Spare gates of release 1.6.

=======  ===========================  ================  ==========================================
Channel  Spare (module cell)          Function          Inputs
=======  ===========================  ================  ==========================================
0        ``spare_upper_6_5``          nor2, tap 1       not element 1, not first beat
0        ``spare_upper_25_6``         nor2, valid       not valid, tap 1
1        ``spare_upper_7_8``          o21ai, not valid  not element 1, not first beat, valid
2        ``spare_between_21_1``       inv, not first    first beat
2        ``spare_between_21_5``       nor2, tap 1       not element 1, not first beat
2        ``spare_upper_9_5``          nor2, valid       not valid, tap 1
3        ``spare_between_17_5``       nor2, tap 1       not element 1, not first beat
3        ``spare_between_21_6``       nor2, valid       not valid, tap 1
=======  ===========================  ================  ==========================================

The root and the end rule's pin are, by channel:

* channel 0: the root is an and2 of ``inner or end`` and ``valid``. Its
  valid input takes the spare's output, and the nand2 that forms
  ``inner or end`` from the inverted rules takes its inverted-inner net on
  both inputs.
* channel 1: the root is an a21o that forms ``not cv`` from the inverted
  end and inner rules and ``not valid``. Its end-rule input takes the
  inverted-inner net, and its ``not valid`` input takes the spare's output.
* channels 2 and 3: the root is a nand2 (channel 2) or and2 (channel 3) of
  ``valid`` and an o21ai that forms ``inner or end``. The o21ai's inverted
  end-rule input takes the root's old valid net, which makes it
  ``inner or not valid``, and the root's valid input takes the spare's
  output.
* revision bit 0: the input of ``u_apb.g_revision[0].u_bit.u_drive`` moves
  from its tie-low cell to its tie-high cell.

Every net that loses a pin keeps its driver and its other loads: in channel
0 the buffered valid net keeps 5 loads and the inverted end rule 1, in
channel 1 the inverted end rule keeps 5 and ``not valid`` 2, in channel 2
the inverted end rule keeps 4 and the valid register keeps its 4 (one moved
to the o21ai), and in channel 3 the inverted end rule keeps 1 and the valid
net its 4. The end rule's gates go on driving the candidate multiplexers. No
constant is needed, so no spare tie cell gains a load: the spares' 16 used
inputs leave 11 tie-low nets, whose cells drop from 8 loads to between 5
and 7. Of the revision bit, the tie-high cell gains the buffer's input and
the tie-low cell is left without a load, as every unused tie of the
revision cells already is.

Release 1.5's spare flops are not used, so no clock net and no scan chain
changes. The change touches no clock gate: the roots feed the list, entry
and window clock gates' enables as before.

Nets rerouted are the nets whose pins change: the spares' input nets that
gain a load (12), their new output nets (8), the tie-low nets that lose
pins (11), the nets at the roots and end-rule gates (10: six lose a pin,
two gain one and two do both) and the two revision nets. That gives 43
nets, which the ECO's sign-off holds as its goal ``nets_rerouted``. Only
their wires are destroyed and routed again, and every other net is held as
a special net while the router runs, so that its wires stand as fixed
shapes. Without that the router moved one neighbour's via by a track, and
44 nets changed (run record R20).

14.3 Mask layers
----------------

Only the signal routing layers may change: Metal1 to Metal5 and Via1 to
Via4. The front-end layers (Activ, GatPoly, Cont, the implants, wells and
every other layer below Metal1), TopVia1, TopMetal1, TopVia2 and TopMetal2
must not change. The router takes the changed nets on Metal2 to Metal5 with
Metal1 and Via1 for pin access, as in release 1.5. ``make check-masks``
compares release 1.5's and 1.6's top GDS layer by layer and fails on any
other layer, and its list of changed layers is the mask list of the
hand-off. The sign-off's frozen table holds the cells (base layers and
placement), the clock tree, pins, ports, the outline and the four top
layers.

14.4 Timing
-----------

The tap-1 term is the latest of the new terms. Its element-1 decode runs
through a chain of small inverters from the tag register and arrives 5.8 to
6.4 ns after the clock edge at the slow corner, about where the inner rule
reaches the root (6.3 to 6.5 ns). So the element term enters in its first,
inverted form and passes two nor2 gates (one o21ai in channel 1). The
first-beat term arrives earlier; in channel 2 it takes a spare inverter
first. The gate that drives the root stands 77 to 117 um from it. Table 26
gives the worst slack of the paths through each root in functional mode,
on the ECO stage's extracted parasitics with the constraints' 5% derate
(slow corner with maximum RC for setup, fast corner with minimum RC for
hold), as sign-off times them.

Table 26. Worst slack through the candidate-valid roots (ns).

=======  ===============  ===============  ===============  ===============
Channel  Setup, slow,     Setup, slow,     Hold, fast,      Hold, fast,
         release 1.5      release 1.6      release 1.5      release 1.6
=======  ===============  ===============  ===============  ===============
0        0.81             0.62             0.35             0.36
1        0.51             0.09             0.46             0.47
2        0.24             0.05             0.42             0.43
3        0.70             0.69             0.55             0.56
=======  ===============  ===============  ===============  ===============

Channels 1 and 2 keep 0.09 and 0.05 ns, into their window registers. The whole top keeps its
release 1.5 setup slack of +0.03 ns (the FFT) and hold slack of +0.075 ns.
Two earlier plans missed (run record R20). The first took the element-1
load enable, which includes ``valid``, and put the spares nearest the root:
channel 2 was left at -0.53 ns. The second put a multiplexer on the valid
net: -0.30 ns.

14.5 Cases
----------

A ``mode_ends`` run of the top bench puts peaks at taps 0, 1, R-2 and R-1
in profiles of their own, and plateaus at both ends, cuts a rising slope at
R with T < 2L, sends a path across the wrap with R = 2L (degree 7,
T = 1,024, R = 254), which gives no mode when it peaks at tap 0, and uses
the smallest range R = 64. A profile whose only maxima are its ends is sent
at R = 128 after one whose strongest mode gives a window start of 48, which
it must keep (release 1.5's rule gives 0). Release 1.5's rule fails the run
on every channel.

15. Release 1.7: capture and count-copy repairs
===============================================

Release 1.7 lays the top out again from ``rtl/``, which holds release 1.6's
mode rule and two repairs of the top, and steps the ID's revision to 0x04
(ID 0x4C4B5304). The partition is release 1.5's. The top keeps release
1.5's floorplan, pins, grid, spare modules and decoupling (sections 8, 9
and 13).

15.1 Repairs
------------

A channel's beats in the report arbiter's two-entry output queue count as
its work, as its beats in the staging slots do, so the channel does not
capture while a beat of its earlier run waits at the port (interface
datasheet, section 3.9). The port register and the second entry each add a
comparison of their beat's channel field to the channel's work signal.

The APB copy of each count shows a sample once the next sample is not below
it (section 6.1). Each of the 17 copies (176 bits) gains a Gray-to-binary
converter on its synchronized sample and a magnitude comparator, and keeps
its previous sample in binary. The two repairs add 235 cells to the
synthesized top in synthesis's count (55,169 against 54,934 for release
1.6's RTL), and no flop.

15.2 Layout
-----------

The top's layout of release 1.7 runs release 1.5's scripts from the
floorplan on, with release 1.4's pins. The one change is in the macro
clocks (section 6.1): in channels 0, 2 and 3 the pair's second macro takes
its clock from the first one's buffers. Table 27 gives the top's figures
against release 1.6's, whose layout was release 1.5's (run records R19, R20
and R21).

Table 27. Top figures of releases 1.6 and 1.7.

=====================================  ==================  ==================
Figure                                 Release 1.6 (R20)   Release 1.7 (R21)
=====================================  ==================  ==================
synthesized cells, sign-off's count    54,922              55,157
utilization at the floorplan           66.8%               66.6%
global route, tightest gcell           0 over, 113%        0 over, 112%
setup slack                            +0.030 ns           +0.119 ns
hold slack                             +0.077 ns           +0.087 ns
worst register to a spare flop         185.9 um            172.1 um
decoupling cells, typical              649.3 pF            673.7 pF
workload power, whole design           122.23 mW           121.90 mW
static IR drop, VDD and VSS            3.40 and 3.29 mV    3.87 and 3.73 mV
clock slew, typical                    80 ps               87 ps
=====================================  ==================  ==================
