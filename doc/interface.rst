.. ============================================================================
.. interface.rst : ports, registers and timing rules of both levels
.. ============================================================================

==============================
Lokrum-SSC interface datasheet
==============================

This document defines what is seen at the ports and registers of the channel
partition ``ssc_chan`` and of the top level ``lokrum_ssc``. It is the
specification from which the reference model and the testbenches are written.
The sizing parameter ``BLOCK_SAMPLES`` is written M below. Numbers are decimal
unless written with a ``0x`` prefix.

1. Conventions
==============

1.1 Clock edges
---------------

All core logic is clocked on the rising edge of ``clk``. A register loaded at
edge n drives its output in the cycle that follows edge n. Edges are numbered
from 0, where edge 0 is the first rising edge of ``clk`` at which ``rst_n`` is
sampled high. A transfer on a valid/ready interface takes place at an edge at
which both valid and ready are high.

1.2 Signed values
-----------------

Samples, sums and accumulators are two's complement. ``x >> n`` is an
arithmetic shift (floor division by 2^n). ``sat16(x)`` limits x to
-32768..32767 and ``usat16(x)`` limits x to 0..65535. Accumulator arithmetic
wraps modulo 2^32.

2. Partition ``ssc_chan``
=========================

2.1 Ports
---------

The partition has the ports in Table 1. All inputs except ``rst_n`` are
sampled on ``clk``; all outputs are driven from registers.

Table 1. Partition ports.

=================  =====  ======  ==================================================
Port               Dir    Width   Function
=================  =====  ======  ==================================================
clk                in     1       core clock, 128 MHz
rst_n              in     1       core reset, active low, asserted asynchronously,
                                  released synchronously to ``clk``
smp_valid          in     1       sample valid
smp_ready          out    1       sample ready
smp_i              in     12      in-phase sample
smp_q              in     12      quadrature sample
smp_epoch          in     1       sample is the first of a code period
cfg_enable         in     1       channel enable (a level, already on ``clk``)
cfg_taps           in     11      T, taps per sweep, 64 to 1024
cfg_periods        in     5       K, code periods per interval, 1 to 16
cfg_degree         in     4       code degree d, 7 to 12
cfg_poly           in     12      feedback taps of the code generator
cfg_seed           in     12      code generator state at an epoch
dump_valid         out    1       dump word valid
dump_first         out    1       dump word is tap 0
dump_last          out    1       dump word is tap T-1
dump_i             out    32      dumped I accumulator
dump_q             out    32      dumped Q accumulator
sts_running        out    1       channel has captured its configuration
sts_stall          out    1       one-cycle pulse: a sample was offered and refused
sts_epoch_skip     out    1       one-cycle pulse: an epoch flag was ignored
scan_en            in     1       scan shift enable, opens every clock gate
test_mode          in     1       test mode, read nowhere from release 1.3
scan_in            in     4       scan chain inputs
scan_out           out    4       scan chain outputs
=================  =====  ======  ==================================================

``cfg_taps`` to ``cfg_seed`` are read only in the cycle in which the
configuration is captured (2.3). The top holds them stable whenever
``cfg_enable`` is high, so they are a qualified crossing.

2.2 Code generator
------------------

The code is the output of a Fibonacci shift register of d bits (state s, bit 0
is the output). One step computes ``fb = parity(s & cfg_poly & mask)`` with
``mask = 2^d - 1``, then ``s = (s >> 1) | (fb << (d-1))``. The step backwards
is ``s = ((s << 1) & mask) | (s[d-1] XOR parity((s << 1) & cfg_poly & mask & ~1))``.
The chip of a state is ``s[0]``. A chip of 0 selects the sample as it is and a
chip of 1 selects its negation. ``cfg_poly`` must have bit 0 set, and
``cfg_seed`` must be non-zero within the mask; the top refuses other values.

Every accepted sample of a running channel (2.4) is given a code position
``(s, h)``, where h is the half (0 for the first sample of a chip, 1 for the
second). A counted epoch (2.5) sets ``(s, h) = (cfg_seed, 0)``. Otherwise the
sample after ``(s, 0)`` is ``(s, 1)`` and the sample after ``(s, 1)`` is
``(step(s), 0)``. The chip of a sample is ``s[0]`` of its position.

Positions before the first sample of a block are defined by running the
generator backwards from that sample's position: the position before
``(s, 1)`` is ``(s, 0)``, and the position before ``(s, 0)`` is
``(back(s), 1)``. Positions before a block are therefore always those of the
periodic code, even where the real stream was restarted by an early epoch.

2.3 Enable, capture and disable
-------------------------------

The channel is idle after reset. At an edge at which ``cfg_enable`` is sampled
high while the channel is idle, the channel captures ``cfg_taps`` to
``cfg_seed`` (capture edge C). ``sts_running`` and ``smp_ready`` are high from
edge C on. After capture the channel accepts samples and discards them until it
accepts a sample with ``smp_epoch`` high. That sample is sample 0 of block 0
and the opening epoch of the first interval.

At an edge at which ``cfg_enable`` is sampled low (edge X), ``smp_ready``
goes low, the partly assembled block and any block waiting for its sweep are
discarded, and a sweep in progress stops at once unless it is a dump sweep
whose strobe edge (2.6) is at or before edge X. Such a dump sweep runs to its
last tap, and all its dump words are sent. ``sts_running`` goes low at edge
S + T + 4 (the edge after the last word) when the last dump word of a dump
with S <= X is driven from edge X or later, and at edge X + 1 otherwise. The
channel is idle from the edge at which ``sts_running`` goes low, and captures
again at the first later edge at which ``cfg_enable`` is sampled high, so the
earliest new capture is edge X + 2. A sample accepted at edge X itself is
discarded.

2.4 Blocks and the sample handshake
-----------------------------------

Block b holds M consecutive accepted samples, counted from the opening epoch.
Let a_b be the edge that accepts the last sample (index M-1) of block b. The
block waits in the assembly register until its sweep starts. ``smp_ready`` is
low from edge a_b until the strobe edge S_b of that block's sweep and high
again from edge S_b, so a sample can next be accepted at edge S_b + 1. Outside
these windows a running channel holds ``smp_ready`` high. ``sts_stall`` is
high in the cycle after each edge at which ``smp_valid`` is high and
``smp_ready`` is low while ``sts_running`` is high.

2.5 Epochs and intervals
------------------------

Epochs are counted from the opening epoch, which is number 0. An epoch flag on
an accepted sample is ignored (no restart of the code, no count, and a pulse
on ``sts_epoch_skip``) when an earlier sample of the same block carried a
counted epoch. ``sts_epoch_skip`` is high in the cycle after each edge that
accepts a sample whose epoch flag is ignored (a sample accepted at edge X
gives no pulse). An interval ends at its K-th counted epoch, which is also the
opening epoch (number 0) of the next interval. The block that holds that epoch
is the dump block of the interval, and the epoch's index in that block is e.
For every other block e is taken as 0 for the split below. A missing epoch
lengthens the interval. The block that holds the opening epoch after capture
is the opening block, and sends no dump.

2.6 Sweeps and the dump strobe
------------------------------

Each block is swept once over taps t = 0 to T-1. The sweep of block b issues
tap 0 at edge S_b, its strobe edge, and tap t at edge S_b + t. For odd T the
cycle after tap T-1 is idle. S_b is the smallest **odd** edge number that is
at least a_b + 1 and, when the previous block of the same run was swept, at
least S_(b-1) + T', where T' is T rounded up to an even number. The dump
strobe of an interval is the strobe edge of its dump block.

2.7 Correlation and dump words
------------------------------

For tap t, sample n of the block (0 <= n < M) is multiplied by the chip of the
position that lies t samples before it: the chip of sample n - t of the same
block when n >= t, else the chip of position t - n before sample 0 (2.2).
With c(n, t) = +1 for chip 0 and -1 for chip 1 the two sums are

* ``pre(t)  = sum over n <  e of c(n, t) * x[n]``
* ``post(t) = sum over n >= e of c(n, t) * x[n]``

for x = I and x = Q alike. The accumulator of tap t (32-bit I and Q) is
updated once per block:

=====================  ========================  ===============================
Block                  Accumulator after sweep   Dump word of tap t
=====================  ========================  ===============================
opening block          post(t)                   none
ordinary block         acc(t) + post(t)          none
dump block             post(t)                   acc(t) + pre(t)
=====================  ========================  ===============================

An epoch at index 0 of the dump block gives pre(t) = 0.

2.8 Dump output
---------------

The dump word of tap t is driven from edge S + 4 + t, where S is the dump
strobe, so the dump latency is exactly 4 cycles and a dump occupies T
consecutive cycles with ``dump_valid`` high. ``dump_first`` is high with tap
0 and ``dump_last`` with tap T-1; both are low when ``dump_valid`` is low.
``dump_i`` and ``dump_q`` are zero when ``dump_valid`` is low.

2.9 Accumulator banks and the old address map
---------------------------------------------

The accumulators are held in two single-port 512 x 64 macros. Tap t lives in
bank ``t[0]`` at row ``t[9:1]``, with I in bits 63:32 and Q in bits 31:0. The
withdrawn design kept tap t at address t of one 1024 x 32 two-port macro for I
and one for Q. Table 2 gives the map.

Table 2. Accumulator address map.

==============================  ==========  ==========  ==============
Old location                    New bank    New row     New bits
==============================  ==========  ==========  ==============
I macro, address t (t even)     0           t / 2       63:32
Q macro, address t (t even)     0           t / 2       31:0
I macro, address t (t odd)      1           (t-1) / 2   63:32
Q macro, address t (t odd)      1           (t-1) / 2   31:0
==============================  ==========  ==========  ==============

Bank b is read only at macro clock edges of one parity and written only at
edges of the other. The read data of a bank is registered two edges after its
read edge, and the write of the same tap follows its read edge by 5 edges.
Neither bank sees two accesses at one edge. Memory contents are never visible
at the ports before they have been written fresh by an opening block or a dump
block.

2.10 Reset
----------

``rst_n`` must be held low for at least 2 cycles of ``clk``. During reset and
until edge 0 ``smp_ready``, ``dump_valid`` and ``sts_*`` are low. The first
capture can take place at edge 0.

3. Top ``lokrum_ssc``
=====================

3.1 Ports
---------

Table 3. Top ports. Channel c (0 to 3) has its own ``smpC_`` group.

=================  =====  ======  ==================================================
Port               Dir    Width   Function
=================  =====  ======  ==================================================
clk                in     1       core clock, 128 MHz
rst_n              in     1       core reset, active low, asynchronous
pclk               in     1       APB clock, 50 MHz, asynchronous to ``clk``
presetn            in     1       APB reset, active low, asynchronous
smpC_valid         in     1       sample valid of channel C
smpC_ready         out    1       sample ready of channel C
smpC_i             in     12      in-phase sample of channel C
smpC_q             in     12      quadrature sample of channel C
smpC_epoch         in     1       first sample of a code period, channel C
axis_tvalid        out    1       result stream valid
axis_tready        in     1       result stream ready
axis_tdata         out    128     result beat
axis_tlast         out    1       last beat of a report
axis_tid           out    2       channel
axis_tdest         out    2       report type (0 profile, 1 map, 2 mode report)
axis_tuser         out    32      beat description (3.6)
apb_psel           in     1       APB select
apb_penable        in     1       APB enable
apb_pwrite         in     1       APB write
apb_paddr          in     12      APB byte address
apb_pwdata         in     32      APB write data
apb_prdata         out    32      APB read data
apb_pready         out    1       APB ready (see 3.8)
apb_pslverr        out    1       APB error
scan_en            in     1       scan shift enable, opens every clock gate
test_mode          in     1       test mode, bypasses the reset synchronizers
scan_in            in     24      scan chain inputs
scan_out           out    24      scan chain outputs
=================  =====  ======  ==================================================

Scan chains 0 to 6 are the top's own chains on ``clk`` and chain 7 is on
``pclk``. Chains 8 + 4c to 11 + 4c pass through partition c.

3.2 Data path per channel
-------------------------

Each partition's dump stream is registered on arrival. Each dump word is
scaled to 16 bits, ``I16 = sat16(dump_i >> DSHIFT)`` and likewise Q. The power
of tap t is ``P(t) = usat16((I16^2 + Q16^2) >> PSHIFT)``.

3.3 Mode tracking and the Doppler window
----------------------------------------

Let L = 2^d - 1 and R = min(T, 2L). A tap t from 1 to R-2 is a mode when
``P(t) >= THRESHOLD``, ``P(t) > P(t-1)`` and ``P(t) >= P(t+1)``. Taps 0 and
R-1 are never modes, since one of their neighbours lies outside the range.
The eight strongest modes are kept, sorted by power, highest first; of equal
powers the lower tap comes first. When the profile ends, a mode report is
sent, and if at least one mode was found the window start becomes
``W = clamp(tap of the strongest mode - 32, 0, R - 64)``. Otherwise W is
unchanged, also when the profile's only local maxima lie at taps 0 and R-1.

This is the rule from release 1.6 (revision 0x03). Releases 1.0 to 1.5
searched taps 0 to R-1 with ``P(-1) = P(R) = 0``. With T < 2L the profile is
cut at R, so a slope that still rose there was reported as a mode at tap R-1
and the window followed it to the end of the range. With R = 2L the delay
axis wraps, so a path that straddled taps 0 and R-1 was reported as two
modes.

3.4 Corner turn and frames
--------------------------

A frame holds taps F to F+63 (the window) of 32 consecutive dumps (periods 0
to 31) of one channel, as ``I16`` and ``Q16``. At capture of a channel's
configuration its period count is cleared and W is set to 0. The window F of a
frame is the value of W after the mode reports of all earlier dumps of the
run have been formed (0 for the first frame after capture). A
dump whose first word arrives while the channel's previous frame is complete
but not yet wholly read by the FFT is not written; it is counted as a skip and
the period count does not advance. After period 31 has been written the frame
is complete and waits for the FFT. The FFT serves complete frames one at a
time, the lowest channel number first.

3.5 Doppler FFT and map
-----------------------

For each window tap w (0 to 63) the FFT transforms x[p], p = 0 to 31, the
corner-turn samples of that tap. It is a radix-2 decimation-in-time transform
on a bit-reversed copy ``a[i] = x[rev5(i)]``. For stages s = 1 to 5 with
h = 2^(s-1), for every group start g (a multiple of 2h) and k = 0 to h-1, with
``m = k * 16 / h``, ``u = a[g+k]`` and ``v = a[g+k+h]``:

* ``p = v`` for m = 0, ``p = (v_im, -v_re)`` for m = 8, else
  ``p_re = (C_m*v_re + S_m*v_im + 16384) >> 15`` and
  ``p_im = (C_m*v_im - S_m*v_re + 16384) >> 15``
* ``a[g+k] = sat16((u + p) >> 1)`` and ``a[g+k+h] = sat16((u - p) >> 1)``,
  separately for the real and imaginary parts.

The twiddles are ``C_m = floor(32767*cos(2*pi*m/32) + 0.5)`` and
``S_m = floor(32767*sin(2*pi*m/32) + 0.5)`` (Table 4). Bin k of the result is
``X[k] = a[k]``, k = 0 to 31, and its power is
``usat16((X_re^2 + X_im^2) >> FSHIFT)``.

Table 4. Twiddle factors.

====  =======  =======    ====  =======  =======
m     C_m      S_m        m     C_m      S_m
====  =======  =======    ====  =======  =======
0     32767    0          8     0        32767
1     32137    6393       9     -6393    32137
2     30273    12539      10    -12539   30273
3     27245    18204      11    -18204   27245
4     23170    23170      12    -23170   23170
5     18204    27245      13    -27245   18204
6     12539    30273      14    -30273   12539
7     6393     32137      15    -32137   6393
====  =======  =======    ====  =======  =======

3.6 Reports on the result stream
--------------------------------

Every beat describes itself through ``axis_tid`` (channel), ``axis_tdest``
(type) and ``axis_tuser`` (Table 5). Element j of a beat lies in
``axis_tdata[16j+15:16j]``, or for mode reports mode j in
``axis_tdata[32j+31:32j]``.

Table 5. Fields of ``axis_tuser``.

=======  =========================================================
Bits     Field
=======  =========================================================
10:0     index of the beat's first element
20:11    map: window start F of the frame; otherwise 0
28:21    report number modulo 256
29       first beat of the report (beat 0 only; no beat carries it
         when beat 0 was dropped)
30       loss: set on the last beat when beats of the report were dropped
31       0
=======  =========================================================

Table 6. Reports.

==============  =======  ========================================================
Report          tdest    Content
==============  =======  ========================================================
profile         0        P(t) for t = 0 to T-1, eight taps a beat, ceil(T/8)
                         beats; index = first tap; unused elements are 0
map             1        bin powers of one frame, 256 beats of eight bins of one
                         tap; index = w * 32 + first bin; for each tap pair
                         (2j, 2j+1) the beats leave as (2j, bins 0-7),
                         (2j+1, 0-7), (2j, 8-15), (2j+1, 8-15) and so on
mode report     2        two beats of four modes each; mode word bits 31:16
                         power, bit 15 valid, bits 9:0 tap; index 0 and 4;
                         unused modes are 0
==============  =======  ========================================================

Profiles and mode reports of one dump carry the same report number, which
counts dumps from capture (the first dump is 0). Maps count frames from
capture. Within a report, beats leave in the order of Table 6 and the last
carries ``axis_tlast``. The order of beats of different reports is free.

3.7 Back-pressure and drops
---------------------------

There are nine sources: the profile and mode report of each channel, and the
map. No source ever waits. Each source has two staging slots and one slot that
takes only the last beat of a report. A beat that finds both ordinary slots
full is dropped, unless it is the last beat of its report, which then takes
the third slot. A report whose first beat arrives while the third slot is
still occupied is dropped whole. Each dropped beat increments that source's
drop count by one. The last beat of a report from which beats were dropped
has the loss bit set. Behind the slots a two-beat output queue, whose
first entry drives the port, takes a beat whenever it has room: the map's
first, then the profiles', then the mode reports', round-robin between
channels within each. With ``axis_tready`` held high, no beat is ever
dropped. The stream follows the AXI4-Stream rules: a beat, once valid, holds
its content until it is taken.

3.8 APB registers
-----------------

All registers are 32 bits wide. ``apb_pready`` is high out of reset, so every
transfer takes the two APB cycles. It is low while ``presetn`` is low and is
loaded high at ``pclk`` edge 2, edge 0 being the first edge at which
``presetn`` is sampled high, so a transfer whose setup phase ends at edge 2
or earlier ends at edge 3. A transfer listed as an error in Table 7
ends with ``apb_pslverr`` high and changes nothing. Transfers to unmapped
addresses end with an error and change nothing; reads return 0. During
``presetn`` low no transfer is accepted.

Table 7. Register map. Channel c has its block at ``0x100 + 0x20*c``.

=========  ===========  =====  ===========  ================================================
Offset     Name         Type   Reset        Fields and errors
=========  ===========  =====  ===========  ================================================
0x000      ID           RO     0x4C4B5304   31:8 design code 0x4C4B53, 7:0 revision, set
                                            by metal-programmable cells
0x004      ENABLE       RW     0            3:0 enable of channel 0 to 3
0x008      RUNNING      RO     0            3:0 ``sts_running`` of each channel
0x00C      DROPS        RO     0            15:0 sum of the nine drop counts modulo 2^16
+0x00      TAPS         RW     1024         10:0 T; error outside 64..1024
+0x04      PERIODS      RW     1            4:0 K; error outside 1..16
+0x08      CODE         RW     0x7001003    11:0 poly, 23:12 seed, 27:24 degree; error
                                            when degree is outside 7..12, poly bit 0
                                            is 0, seed is 0, or poly or seed has a bit
                                            at or above the degree
+0x0C      SCALE        RW     0            4:0 DSHIFT, 12:8 PSHIFT, 20:16 FSHIFT
+0x10      THRESHOLD    RW     0            15:0 mode threshold
+0x14      DUMPS        RO     0            15:0 dumps received from the partition
                                            since capture or reset, also those whose
                                            reports were dropped, modulo 2^16
+0x18      EVENTS       RO     0            7:0 refused samples (the partition's
                                            ``sts_stall`` pulses, so offers to a
                                            channel that is not running are not
                                            counted), 15:8 ignored epochs,
                                            23:16 dumps not written to the corner
                                            turn (each saturates at 255)
=========  ===========  =====  ===========  ================================================

The revision is 0x04 from release 1.7, a new layout of the top in which
the output queue holds a capture (3.9) and the count copies follow a
stepping count. It was 0x03 in release 1.6, whose metal-only change alters
the mode rule of section 3.3, 0x02 in releases 1.3 to 1.5 (ID 0x4C4B5302)
and 0x01 in releases 1.0 to 1.2 (ID 0x4C4B5301). Releases 1.4 and 1.5
changed only the layout, so they kept revision 0x02.

Writes to any register of channel c's block while ENABLE bit c is 1 end with
an error. Writes to RO registers end with an error. Bits outside the fields
are ignored on write and read as 0, and the range checks apply to the fields
only. An address whose bits 1:0 are not zero is unmapped. RUNNING is the
synchronized level of each partition's ``sts_running``. Counts (DROPS, DUMPS,
EVENTS) are kept on ``clk`` and cleared by a core reset or, for a
channel's own counts, at its capture. DROPS is cleared only by a core
reset. Each count steps by at most one per ``clk`` cycle and crosses to
``pclk`` in Gray code. Its APB copy takes a ``pclk`` sample once the next
sample is not below it, so a sample taken while a clear changed several
bits is shown only when the count has since held its value. A read returns
a value that the count held at some time within the seven ``pclk`` cycles
(140 ns, 18 ``clk`` cycles) before the ``pclk`` edge that ends the read.
This holds while two clears of a count (a capture and a core reset) are at
least two ``pclk`` cycles apart. A refused sample enters the count of
EVENTS bits 7:0 at the second ``clk`` edge after the edge at which it was
refused.

3.9 Clocks and resets
---------------------

``rst_n`` must be low for at least 2 cycles of ``clk``, and ``presetn`` for at
least 2 cycles of ``pclk``. Each is asserted asynchronously and released
through a two-flop synchronizer of its own domain; the partitions' resets are
released in the same cycle. With ``test_mode`` high the synchronizers are
bypassed.

A core reset alone clears the partitions, the data path and the counts, ends
any report at once (a report that was under way is not completed) and leaves
the APB registers as they are. Every channel whose ENABLE bit is set captures
its configuration again at the latest at edge 7, counting from edge 0, the
first ``clk`` edge at which ``rst_n`` is sampled high: two edges for the reset
synchronizer, two for the ENABLE synchronizer, which the core reset clears,
one for the top's enable register and one for the capture. No sample
is accepted while ``rst_n`` or its synchronized copy is low.

An APB reset alone returns the registers to their reset values, which clears
every ENABLE bit, so every channel is disabled as in 2.3 within four ``clk``
cycles. The counts keep their values, and their APB copies start again
from 0. Counting ``pclk`` edges from edge 0, the first at which ``presetn``
is sampled high, a read of DROPS, DUMPS or EVENTS whose setup phase ends at
edge 5 or earlier returns 0. A read whose setup phase ends at edge 6 or
later returns the count, provided that the count has not changed since
edge 0.

Each ENABLE bit crosses to ``clk`` through a two-flop synchronizer. The
partition of channel c sees ``cfg_enable`` high only when the synchronized bit
is high, its own ``sts_running`` has fallen since the last disable, and the
top holds no work of the channel's earlier run: a profile, mode report or
map of that run anywhere in the top, staging slots and output queue
included, or a complete frame waiting for or in the FFT. An idle channel
that owes no work captures at the fourth or fifth ``clk`` edge after the
``pclk`` edge that ends the ENABLE write. A partly filled frame is discarded
at the next capture. The partition sees
``cfg_enable`` low at the cycle after the synchronized bit falls. The configuration written over
APB is stable from the ENABLE write until the bit is cleared, and the shortest
time from clearing ENABLE to the next completed configuration write (two
``pclk`` cycles, 40 ns) is longer than the synchronizer's worst delay (three
``clk`` cycles, 23.4 ns), so the capture never sees a changing value.

3.10 Scan test
--------------

A scan test holds ``test_mode`` high throughout and both resets high.
``scan_en`` is high while the 24 chains are loaded and unloaded, one rising
edge of a chain's clock a bit, and low for each capture pulse, which is
given on ``clk`` or on ``pclk``, one clock at a time. From release 1.3 every
clock gate is open while ``scan_en`` is high and follows its register
group's load condition while it is low, so a capture loads only the groups
whose condition is true. Every other input must keep its value from the
last shift edge until after the capture edge, because some conditions read
input ports. In releases 1.0 to 1.2 ``test_mode`` also held every gate open,
so a capture loaded every flop. The chains and the timing of the test
inputs are given in the Lokrum-SSC integration datasheet, section 7.
