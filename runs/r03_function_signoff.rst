.. ============================================================================
.. r03_function_signoff.rst : bench, coverage and mutants at both levels
.. ============================================================================

======================================
R03 Function sign-off of both levels
======================================

1. What was run
===============

The sign-off command ran the checks lock, design, bench, coverage and mutants
on both levels, the partition at commit 79bf179 and the top at commit
9583814, with four cores. Table 1 gives the figures of its reports.

Table 1. Function sign-off figures.

=========================  ===========  ===========
Figure                     ssc_chan     lokrum_ssc
=========================  ===========  ===========
bench runs passed          9 of 9       8 of 8
RTL simulation time        5.8 s        36.2 s
lines covered              100%         100%
branches covered           100%         99.3%
mutants caught, all        90%          93.3%
mutants caught, control    90%          80.0%
dump latency (cycles)      4            n/a
tap stalls                 0            n/a
sample rate (kS/s)         n/a          4,000
input stalls               n/a          0
=========================  ===========  ===========

The bars are 90% of lines and branches, 85% of mutants over all modules and
70% in control logic, so both levels pass these checks. The first partition
run found one RTL fault before this one (the sequencer's open-dump flag, see
the commit of 79bf179).

2. Surviving mutants
====================

Each survivor was read against the specification. Table 2 gives the
disposition.

Table 2. Survivors.

=====  ===============================================  ==========================================
Level  Mutant                                           Disposition
=====  ===============================================  ==========================================
chan   read load of a bank also in opening blocks       no effect: an opening block writes fresh
                                                        values and never uses the read data
chan   ``tag3_valid`` without reset                     no effect within the specified reset of
                                                        2 cycles, which clears it from the stage
                                                        before
chan   ``block_dump`` without reset                     no effect: read only with a tap in flight,
                                                        after a strobe has loaded it
chan   bit 1 of the open-dump count's decrement         no effect: at most two dumps are open, so
       stuck at 0                                       the count never decrements from 3
chan   clock gate of the code window always open        no effect: the window is reloaded at every
                                                        strobe, so shifts between sweeps are unused
top    end of a channel's open map frame stuck at 0     test gap: no run re-enables a channel
                                                        after it has sent a map
top    synchronizer first stage of a count copy         no specified effect: the APB copy takes
       without reset                                    only values that two samples agree on
top    SRAM read enable held during corner-turn writes  no effect: corner-turn reads are captured
                                                        in the cycle after the read
top    read load in opening blocks (partition 0)        no effect, as for the partition
top    channel 3's mode-found flag inverted             test gap: channel 3's window never moves
top    channel 3's block start half stuck at 0          test gap: no top run puts an epoch of
                                                        channel 3 at an odd sample index
=====  ===============================================  ==========================================

The three test gaps were answered in commit 06e2d44 by new stimulus in the
top's bench runs core_reset and reenable, and each new test was seen to fail
on a copy of the RTL that carries its mutant. The answer to the first gap
re-enabled only channel 2, while the mutant lies in channel 3's copy of the
flag, so the mutant survived until the change of section 4. The no-effect dispositions rest
on reading the RTL and the specification; they were not proved, and the
synchronizer mutant was not simulated.

3. Equivalence of the no-effect mutants
=======================================

Each survivor judged to have no effect was given to the equivalence checker
on the frozen RTL. Sign-off writes all mutants of a level into one mutated
design, read from the RTL by Yosys, in which a mutant is switched on by its
number. Its RTL reading was repeated and found identical to the one from
which the mutants of the partition's last run and of the top's last run were
drawn, and every no-effect survivor of Table 2 was drawn there with the same
change.
For each mutant the select was fixed to its number, that design was
synthesized as the level is, and the netlist was compared with a reference
of the same design with no mutant on, so that the registers keep their
names on both sides. The comparison starts after ``rst_n`` (at the top also
``presetn``) has been held low for two cycles, the specified minimum, with
the scan inputs held at 0. The budget was 900 s of wall time a mutant, on two
threads. Each verdict below is that of one run of the mutant target described
in Flow tools, section 5.

The recipe was first judged on two mutants whose answer is known. Mutant 0
of the partition, which the benches catch, was found to differ at
``sts_epoch_skip`` in 7 s. Mutant 29, which sign-off had proved to have no
effect, was proved equivalent in 140 s.

Table 3 gives the verdicts. No no-effect claim was proved.

Table 3. Verdicts of the equivalence checker on the no-effect survivors.

=====  ======  ===============================================  ================  =============================
Level  Mutant  Change                                           Verdict           Standing of the claim
=====  ======  ===============================================  ================  =============================
chan   2       read load of a bank also in opening blocks       no answer, 719 s  argued
chan   11      ``tag3_valid`` without reset                     not equivalent    argued, difference explained
chan   24      ``block_dump`` without reset                     no answer, 729 s  argued
chan   94      bit 1 of the open-dump count's decrement         no answer, 717 s  argued
               stuck at 0
chan   101     clock gate of the code window always open        no answer, 622 s  argued
top    13      synchronizer first stage of a count copy         no answer, 825 s  argued, difference expected
               without reset
top    98      SRAM read enable held during corner-turn writes  no answer, 763 s  argued, difference expected
top    100     read load of partition 0 in every cycle          no answer, 753 s  argued
=====  ======  ===============================================  ================  =============================

The difference found for mutant 11 lies at the data pins of an idle SRAM,
not at a port. In the counterexample ``tag3_valid`` powers up high. The first
clock edge of the reset then opens the write clock gate of bank 0 and loads
its write-data register, which has no reset. After the reset the two designs
show different values on ``A_DIN`` of bank 0 while its write enable is low.
A write needs ``tag4_valid``, which is reset, and every write reloads the
write-data register one edge before it, so the loaded value never reaches
the memory or a port. The checker compares the macro's pins as outputs, so
it cannot accept this.

Mutants 2, 24, 94, 100 and 101 change only when a register is loaded, or
which value it holds in states that the claims call unreachable. The checker found
no relation between the registers within its budget, and a first attempt
against a reference of the original RTL, with no names in common, gave no
answer within 600 s (900 s at the top) either. Mutant 13 cannot be
equivalent in the strict sense: after an APB reset alone, with the refused
count of channel 2 at 1, the mutant's copy shows the 1 one ``pclk`` cycle
early, which is a value the count held and so no specified effect (interface
datasheet, section 3.8). Mutant 98 raises ``A_REN`` of one corner-turn macro
at each write, a difference at a macro pin that the checker would report if
its search reached a corner-turn write. Its claim rests on the corner turn
capturing read data only in the cycle after a read, as before.

The partition's claim for mutant 100 was taken from mutant 2, but the two
differ. Mutant 2 lets ``read_load`` rise in opening blocks, while mutant 100
holds the product ``tag2_valid & ~tag2_opening`` high, so in partition 0 the
read-data register of the bank that the parity of ``tag2_tap`` selects is
loaded in every cycle, with or without a tap in flight. The
claim still rests on the macro holding its read data until the next read of
that bank, which the benches exercise but which was not proved.

4. Resets alone and survivor 0
==============================

The top's bench gained the runs reset_alone_seed5 and reset_alone_seed23, in
which ``rst_n`` alone or ``presetn`` alone is held low for two cycles of its
clock at a random point of random traffic (design review, section 3). Its
end-of-segment steps were folded into one task, and the re-enable run now
enables every channel again at its end. Main was merged into the working
branch first, which brought the RTL change that gives each dump receiver a
reset release flop of its own. The sign-off command then ran bench,
coverage and mutants on the top at commit 7c84028 with four cores, and
``make check`` ran every run of both benches in the simulator with the
models' unit tests and the withdrawn-macro check. Both passed. The same
sign-off checks ran on commit b95b70d, before the change, for the first
column of Table 4.

Mutant 0 holds ``second_channel == c`` at 0 where the open-frame flag of
channel 3 is cleared (``u_bin_power.open_frame``). The flag then stays set
after channel 3's first map, so the top holds work of the old run for that
channel and never drives its ``cfg_enable`` again. Only a core reset clears
the flag. No run enabled channel 3 again after a map without a core reset
in between, because the re-enable run of 06e2d44 did so for channel 2 only.
The re-enable run now disables all four channels after its last report and
expects RUNNING to read 0xF once they are enabled again. On a copy of the
RTL with the mutant, RUNNING reads 0x7 there, while the previous bench
passes on the same copy. reset_alone_seed5 also fails on that copy, where a
later segment of channel 3 never starts. The sign-off command now lists the
mutant as caught by test=reenable::

    PASS  mutants      2 of 2 items passed, 396 s
    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Table 4 gives the figures of the sign-off reports before and after.

Table 4. Function sign-off of the top before and after the reset runs.

=========================  ====================  ====================
Figure                     b95b70d               7c84028
=========================  ====================  ====================
bench runs passed          10 of 10              12 of 12
RTL simulation time        13.3 s                18.0 s
lines covered              100% (1,006)          100% (1,008)
branches covered           100% (404)            100% (404)
mutants caught, all        93.3% (28 of 30)      96.7% (29 of 30)
mutants caught, control    90.0% (18 of 20)      90.0% (18 of 20)
survivors                  0, 13, 98, 100        13, 98, 100
=========================  ====================  ====================

The recorded scores are those of Table 1 (93.3% and 80.0%), so neither
fell. The control score of 90.0% before the change is that of the answers
of 06e2d44, which Table 1 predates. The merged RTL change moved no mutant
of the draw. Survivors 13, 98 and 100 are the top's mutants of Table 3 and
keep their argued dispositions.

Table 5 lists the resets of the two runs, with the cycle at which each
fell in the simulator and the drop count just before it.

Table 5. Resets of the random reset runs.

==================  =======  =====  ==================  ========  =====  =====
Run                 Episode  Reset  Phase               Channels  Cycle  DROPS
==================  =======  =====  ==================  ========  =====  =====
reset_alone_seed5   0        core   early               0, 2, 3   609    0
reset_alone_seed5   1        APB    after a profile     1, 2      10565  31
reset_alone_seed5   2        APB    while dumps drain   0, 3      37416  41
reset_alone_seed5   3        core   during a map        1, 2      61759  61
reset_alone_seed23  0        APB    during a map        0         20121  25
reset_alone_seed23  1        APB    after a profile     0, 3      30966  72
reset_alone_seed23  2        core   early               0, 2, 3   37478  72
reset_alone_seed23  3        core   while dumps drain   2, 3      59383  21
==================  =======  =====  ==================  ========  =====  =====

The gate-level runs of the sign-off command (gatesim) were not run, because
they need the final netlist of a new layout, and the partition's checks
were not rerun, since its bench did not change. The reset runs cover two
seeds of four resets each, and the first core reset of reset_alone_seed5
meets a drop count of 0. They were not seen to fail on an ``apb_pready``
that rises one ``pclk`` cycle early together with the APB logic (design
review, section 3).
