.. ============================================================================
.. r21_release_1_7_top_repairs.rst : release 1.7 top repairs and new layout
.. ============================================================================

==========================================================================
R21 Release 1.7: capture and count-copy repairs, new top layout
==========================================================================

1. What changed
===============

Two defects of the top were seen at its ports on release 1.6's RTL. In
the first case channel 0 sends six one-block dumps into a stream held low,
six beats are then taken, and the last beat of mode report 0 (``tuser``
0x00000004, ``tlast`` high) is left waiting at the port. ENABLE set then
made the partition capture 29 ns after the write, and that beat left some
400 cycles later, after the new run had begun. The report arbiter formed a
channel's work from its beats in the staging slots alone, while the
two-entry output queue behind them (the port register and the second
entry) also holds a channel's beats. The APB copies of the counts froze
while a count stepped: with ``smp0_valid`` held high and the partition
waiting for its block's strobe, EVENTS bits 7:0 of channel 0 read 2 eight
times back to back while the refusals seen at the ports rose from 26 to 62
(the bench's case below). A copy took a
sample only when two successive ``pclk`` samples agreed, and a count that
steps in nearly every ``clk`` cycle never gives two equal samples 2.56
``clk`` cycles apart. DROPS, which steps in every cycle with drops
pending, froze through a long stall of the stream.

- ``report_tx``: the port register's and the second entry's beats of a
  channel count as its work, beside its staging slots. Every other unit's
  work signal already covers its last stage up to the next unit's input.
- ``gray_capture``: the copy takes the previous sample once the next one is
  not below it, in binary. A step changes one bit, so a sample taken while
  the count steps is one of two values that it held; a sample torn by a
  clear is shown only when the count has since held every value from zero
  up to the next sample, which includes it. A sample below its predecessor
  (a clear or a wrap) waits one sample.
- The ID's revision is 0x04. Release 1.6's patches are folded into
  ``rtl/``, ``tb/``, ``model/`` and ``tests/``, and make and CI no longer
  run release 1.6's metal-only change.
- The top bench's run ``reenable`` plays the first case and ``count_sweep``
  the second (eight reads, each within the refusals counted at the ports up
  to 120 ns plus three ``clk`` cycles before the read's end and up to its
  end). Both failed on release 1.6's RTL and pass on release 1.7's::

      ERROR: cycle 52825: RUNNING bit 0 reads 1 while the last beat of mode report 0 waits at the port
      ERROR: cycle 53017: smp0_ready rose 29.2 ns after the pclk edge that ended the ENABLE write, ...
      ERROR: cycle 10119: EVENTS of channel 0 read 2 refused samples at the pclk edge of 79050.000 ns, where 8 to 26 were refused ...

  and after the repair::

      cycle 53217: channel 0 captured 3 clk cycles after the last beat of mode report 0 and 2 after the last beat of its earlier run were taken
      cycle 10155: EVENTS of channel 0 while its refused count steps: 11 (8-26) 16 (13-31) 21 (18-36) 27 (23-41) 32 (28-47) 37 (33-52) 42 (38-57) 47 (44-62)

A repair of this size cannot be made in metal: the 17 copies need 176 bits
of comparators and converters, so the top is laid out again. The repairs add
235 cells to the synthesized top (55,169 against 54,934 for release 1.6's
RTL).

2. Layout
=========

The top was laid out in the working build from the floorplan on, with
release 1.5's scripts and release 1.4's pins, at eight threads (about seven
minutes a layout). Table 1 gives the two layouts. The slack is the flow's
own at its last stage, with the sign-off constraints on extracted
parasitics.

Table 1. Top layouts of release 1.7.

======  =================================  ======================  ===========================
Layout  Flow                               Global route            Result
======  =================================  ======================  ===========================
L1      release 1.5's                      not reached             stopped in the clock tree:
                                                                   no tree net within 400 um
                                                                   of channel 0's second
                                                                   corner-turn macro
L2      macro buffers are taps for the     0 over, tightest 112%   setup +0.119 ns, hold
        macros after them                                          +0.071 ns, spare check
                                                                   passed (worst register
                                                                   172.1 um)
======  =================================  ======================  ===========================

A copy of the clock tree stage that lists every tree net within 700 um of
each macro's clock pin, run outside the repository on L1's placement,
showed the cause. Within 400 um of channel 0's second macro the only net in
time was the leaf
``clknet_leaf_10_clk`` (139 um, 0.36 ns early), which the pair's first macro
had already taken, so that it drove nine loads against a leaf of eight;
the nets nearer the pin came 0.12 to 0.40 ns late. From L2 on the buffers
put in for a macro join the list of taps, and the second macro of channels
0, 2 and 3 takes its clock from the first one's buffers (specification,
section 6.1)::

    cts: u_corner_turn.g_channel\[0\].g_macro\[0\].u_sram.u_macro clocked from clknet_leaf_10_clk (2.493 ns) through 3 buffers, capture at 3.231 ns
    cts: u_corner_turn.g_channel\[0\].g_macro\[1\].u_sram.u_macro clocked from macro_clock_0_2 (2.793 ns) through 1 buffers, capture at 3.253 ns

The timing ECO started from -0.107 ns at the slow corner and ended its
rounds at +0.119 ns, adding 862 cells. The top's clock latency spread at
the slow corner grew from 0.537 ns to 0.810 ns (integration datasheet,
Table 8), and its clock slew from 80 to 87 ps.

3. What was run
===============

In the working build the partition's sign-off gave SIGNOFF PASS (30 passed,
record 17 of 17), and ``make equiv-top`` (43 s) and ``make equiv-release-top``
(56 s) passed. The first release equivalence had boxed the count copies,
whose parameter the checker refused (``parameters on an instance``); it now
boxes the register file. The spare and floorplan checks passed on L2.

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean clone of commit
7d4fe3a with an empty build folder at eight threads, in 112 minutes. It
built both levels from the RTL to GDS, ran the whole sign-off of the
partition and then of the top, and the project's own checks on the final
layouts, and ended with exit 0. Its final DEFs were byte for byte those of
the working build. After the record commit 3a4d5ca, which adds the top's
figures to ``runs/signoff.csv`` (the partition's are unchanged), the
sign-off command ran with ``--release`` at both levels on the same build.
The record run's report folders were copied before that. Continuous
integration (``.ci/run``) passed on a clean clone of commit 7d4fe3a with an
empty home folder in 2,071 s, beside the record run, and on a clean clone
of commit 66855c1 (documents after the release) in 1,643 s with the machine
otherwise idle. The hand-off views
(``make handoff``, 23 files) were built from the release build, and the
withdrawn-macro check passed on them, the kit copy, the synthesized
netlists and the final DEFs and GDS (346 files). ``make decap-budget`` read
the record run's power and parasitics, and ``make integration-tables`` the
working build's views, whose final DEFs are the release build's.

4. Result
=========

Both levels signed off with the record. The verdict lines of the
``--record`` run were::

    SIGNOFF PASS ssc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lokrum_ssc: 30 passed; not applicable: frozen, rebuilt, faults, record

and of the release runs::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc: 31 passed; not applicable: frozen, rebuilt, faults

The release runs passed their record (17 of 17 figures at each level), the
top's goals (4 of 4: die 6.5999e+06 um2, 4,000 kS/s, no input stall,
121.9 mW) and DRC (590 rules of the kit's deck; the deck's extra rules are
not run with the release bars on a design of over 10,000 cells).

Some lines of the top's record report::

    PASS  bench        16 of 16 items passed, 225 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        48 of 48 items passed, 451 s
    PASS  gatesim      24 of 24 items passed, 1287 s
    PASS  power        4 of 4 items passed, 1428 s
    PASS  lvs          11 of 11 items passed, 2145 s
    PASS  ir           2 of 2 items passed, 2336 s
    PASS  mutants      2 of 2 items passed, 2799 s
            note: survivor 25 (all): rtl/lib/revision_bit.sv:31: u_apb.g_revision[1].u_bit.low stuck at 0 at pin A of u_apb.g_revision[1].u_bit.u_drive
    PASS  drc          3 of 3 items passed, 5007 s
    figures: ... synth_cells=55157 ... power_mw=121.9 period_ns=7.8125 setup_slack_ns=0.11928 hold_slack_ns=0.086776 ...

The DRC deck ran 862 KLayout rules on the top with no marker, and LVS
compared 125,589 instances of the top with no fault. Every own check
passed on the final layouts: reset from an unknown state (RTL and
netlist), scan shift (24 chains), scan capture through 477 gates at the
top and 50 in the partition and its faults, TopMetal2 spacing on DEF and
GDS (closest 6.000 um), the gating proof, the spare check (worst register
135.8 um and 172.1 um), flat timing, the floorplan rules, the IR sum and
the hand-off constraints. Table 2 gives the top's figures against release
1.6's.

Table 2. Top figures of R21 against R20.

==============================  ==================  ==================
Figure                          R20 (release 1.6)   R21 (release 1.7)
==============================  ==================  ==================
setup slack                     +0.030 ns           +0.119 ns
hold slack                      +0.077 ns           +0.087 ns
flat timing, setup and hold     +0.030, +0.075 ns   +0.119, +0.069 ns
workload power                  122.23 mW           121.90 mW
static IR drop, VDD and VSS     3.40 and 3.29 mV    3.87 and 3.73 mV
IR sum per rail, VDD and VSS    3.616 and 2.992 mV  3.620 and 2.995 mV
clock slew, typical             80 ps               87 ps
cells after routing, room       79.4% logic, 91.8%  78.7% logic, 91.6%
                                with decoupling     with decoupling
decoupling cells                22,066, 649.3 pF    22,885, 673.7 pF
estimated droop                 5.4% (8.3%)         5.3% (8.2%)
surviving mutants               98                  25
==============================  ==================  ==================

5. Not checked, and weaknesses
==============================

- The top's one surviving mutant, 25, holds revision bit 1's tie-low
  output at 0, its own value, so it changes nothing that any test can see.
  The mutants set aside by rule (98 and 99) were redrawn by the sign-off
  command. The partition's survivors 10, 23 and 94 are as in run record
  R19, section 6.
- The top bench's runs took 57 s in the sign-off command's measure, over
  the 40 s that it asks for. It passed, with a note that gate-level
  simulation and mutants run slower.
- A count copy can still show a value that the count never held when two
  clears (a capture and a core reset) fall within two ``pclk`` cycles, so
  that two successive samples are both torn. The rule of release 1.6 had
  the same case. No test plays it, and a zero-delay simulation cannot tear
  a sample.
- In the first case the capture follows mode report 1's last beat too,
  which waits in the output queue's second entry behind mode report 0's;
  the test's bound (at most 8 cycles after the beat is taken) holds with 3.
- In the second case 64 samples, not 32, are accepted before the refusals
  begin, since the first block is swept at once and the second waits for
  its strobe; the test counts the refusals at the ports, so it holds
  either way.
- The results rest on one placer seed and thread count (eight), the IR
  figures are estimates with abstract SRAM views, and the RC corners are
  one nominal rule set scaled by 1.12 and 0.88.
