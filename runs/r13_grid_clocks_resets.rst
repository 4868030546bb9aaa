.. ============================================================================
.. r13_grid_clocks_resets.rst : Metal5 grid, macro clocks and reset trees
.. ============================================================================

================================================================
R13 Metal5 grid, planned macro clocks and planned reset release
================================================================

1. What was changed
===================

The released layout of R11 had three weaknesses that a read of its reports
and of the requirements showed. The partition's grid had no Metal5 straps,
although the requirements put it on Metal5 and TopMetal1. The top's worst
setup path, +0.004 ns, was the read of a corner-turn macro into its capture
register. It was written up as a path of two cycles, but it is checked
against the next edge, so it is a single-cycle path with no logic. The
macro's clock pin was reached at 2.84 ns and the capture register's gated
clock at 2.35 ns, and the ECO's skew moves had brought the path to zero.
The core reset's release reached a dump receiver through about forty repair
buffers, 6.6 ns of the 7.8 ns period, with a recovery slack of +0.845 ns.

Four changes were made, each with its own commit.

- Grid (specification, section 9). Both levels got Metal5 straps on the SRAM
  supply pins and a Metal5 mesh under the TopMetal1 straps, at the top only
  between P1 and P2 and between the partitions' south and north edges.
- Macro clocks (specification, section 6.1). The corner-turn macros' clock
  pins are left out of the tree and then hung on the ungated tree, each
  through buffers of its own, 0.25 ns ahead of its capture registers.
- Reset release (specification, section 6.2). Each dump receiver got a
  release flop of its own in the reset pipeline (an RTL change, commit
  629d1ae), placed in the receiver's region. Reset nets of more than 64
  reset pins get buffer trees planned on the timed placement. The
  synchronizers stand in a region under the reset ports.
- North pins. They spread over the whole top region at 1.5 um at least.

2. Attempts
===========

Each attempt was laid out to the final stage, in about 12 minutes at the
top. Table 1 gives the figures of the flow's own final timing at the top,
which the ECO stage closes, and what each attempt showed.

Table 1. Attempts at the top.

====  ===============================  =======  ========  ==========================================
Try   Change                           Setup    Overflow  Finding
                                       (ns)     (edges)
====  ===============================  =======  ========  ==========================================
1     grid only                        +0.100   0         the grid costs no routing
2     macro taps on any tree net       failed   3         taps on gated branches would drop writes;
                                                          a mesh strap above the partitions left
                                                          three edges over at the north ports
3     ungated taps, no lead            +0.003   0         sign-off: read +0.006 ns, a tap with
                                                          nine loads, macro clock nets without
                                                          parasitics (buffer and net shared a name)
4     lead of 0.25 ns, fanout room     +0.140   0         whole sign-off passed but for the record:
                                                          setup +0.074, recovery +0.698 ns through
                                                          a chain of repair buffers
5     reset trees after timed          +0.009   0         no tree built: the timed placement had
      placement                                           already buffered the nets
6     trees on the first placement     +0.009   1         repair rebuilt them; the largest "reset"
                                                          net was the tie net of flops without a
                                                          reset
7     trees kept from repair, pins     +0.019   0         a macro took a tap 0.1 ns late, and the
      spread, buf_2 leaves                                ECO delayed 54 capture clocks; the rst_n
                                                          port reached a release flop 2.5 mm away
8     tie nets left out, trees on the  +0.249   0         this layout (R14 signs it off)
      timed placement, synchronizer
      region, taps never late
====  ===============================  =======  ========  ==========================================

3. Before and after
===================

The worst path of each class before (R11 layout, sign-off timing of commit
b95b70d) and after (this layout, in the whole ``make signoff`` of commit
d787298 from a clean checkout, run record R14) is given in Table 2 for the top and in Table 3 for the partition,
at the slow corner for setup and recovery and the fast corner for hold and
removal. The macro rows come from the flow's timing of the same final
layouts with its own extraction.

Table 2. Worst paths of the top, mode ``func``.

==========================  =================================  ========  ========
Class                       Path after                         Before    After
==========================  =================================  ========  ========
setup                       profile power to mode tracker      +0.004    +0.249
                            of channel 2 (before: corner-turn
                            read)
recovery                    core release flop to ``u_fft``     +0.845    +1.915
                            (before: to a dump receiver)
removal                     receiver release flop to its       +0.269    +0.253
                            receiver (before: APB)
hold                        delay line into macro 0 of         +0.086    +0.042
                            channel 1
corner-turn read            macro to ``captured``, worst of 8  0.00      +0.28
write into a macro          address or enable, worst of 8      +0.11     +0.72
hold into a macro           data or address, worst of 8        +0.09     +0.04
==========================  =================================  ========  ========

Table 3. Worst paths of the partition, mode ``func``.

==========================  =================================  ========  ========
Class                       Path after                         Before    After
==========================  =================================  ========  ========
setup                       ``smp_valid`` to an input clock    +0.495    +0.528
                            gate
recovery                    ``rst_n`` to ``u_block``           +2.341    +3.358
removal                     ``rst_n`` to ``u_code``            +0.107    +0.092
hold                        write data into bank 0             +0.040    +0.068
bank read (two cycles)      bank to its read register          +7.56     +7.82
write into a bank           ``A_WEN`` or ``A_MEN``             +6.09     +5.97
hold into a bank            data or address                    +0.05     +0.08
==========================  =================================  ========  ========

The static IR drop of each level and its sum per rail are given in Table 4.

Table 4. Static IR drop.

================================  ============  ============
Figure                            Before (R11)  After
================================  ============  ============
partition                         0.045%        0.066%
top                               0.056%        0.074%
sum per rail, VDD                 0.777 mV      0.815 mV
sum per rail, VSS                 0.794 mV      1.054 mV
================================  ============  ============

Commit d787298 changes only the make file, documents and run records from
commit ea850cd, and the flow repeats exactly at eight threads, so R14 signs
off this layout: its figures equal those that a sign-off run on ea850cd gave
for the partition and, up to its DRC, which was cut off, for the top.

The partition's drop rose, since the TopMetal1 straps no longer reach the
banks' pins by stacked vias but through the Metal5 straps, and its worst
cells lie in the column, where the mesh carries no current of its own
(design review, section 5, G-5). The top's drop rose from 0.056% to 0.074%.
Its worst cells lie in the top region's logic at about 380 to 405 um from
the south edge, at x = 3,213 um on VDD (0.82 mV) and x = 1,705 um on VSS
(0.89 mV), read from sign-off's voltage files of R14; the cause of the rise
was not analysed. Both levels stay far under the 1.5% of each level.

4. What failed or was not run
=============================

The macro rows of Table 2 come from the flow's extraction, not from
sign-off, which reports only the worst paths of each group. No other placer
seed was run. The recovery paths from the ``rst_n`` port reach the release
flops of P0 and P3 through repair buffers, since those few sinks lie too far
apart to share a tree. The end-fed drop of the top's TopMetal2 pins is
argued, not analysed (design review, section 5, G-1).
