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
on a copy of the RTL that carries its mutant. The no-effect dispositions rest
on reading the RTL and the specification; they were not proved, and the
synchronizer mutant was not simulated.
