.. ============================================================================
.. r04_partition_signoff.rst : partition at 63%, routed, whole sign-off run
.. ============================================================================

===========================================
R04 Partition routed and signed off
===========================================

1. What was run
===============

The layout flow of commit dc17de2 took the partition from the synthesized
netlist (15,116 cells, RTL of commit ebfc67e, whose sign-tree change left the
netlist identical) at 63% utilization through its clock tree, routing, fill,
GDS and views. The sign-off command then ran every check on it with eight
cores, and wrote its figures to runs/signoff.csv with ``--record``.

2. Result
=========

The run ended ``SIGNOFF PASS ssc_chan: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` in about eight minutes. Its lines, in the
order printed, were:

::

    PASS  structure    7 of 7 items passed, 12 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 29 s
    PASS  crossings    2 of 2 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  electrical   19 of 19 items passed, 51 s
    PASS  slack        42 of 42 items passed, 51 s
    PASS  clocks       10 of 10 items passed, 106 s
    PASS  rtl          6 of 6 items passed, 107 s
    PASS  power        3 of 3 items passed, 138 s
    PASS  routing      6 of 6 items passed, 148 s
    PASS  ir           2 of 2 items passed, 174 s
    PASS  gatesim      18 of 18 items passed, 256 s
    PASS  lvs          10 of 10 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 350 s
    PASS  drc          3 of 3 items passed, 455 s

Table 1 gives the main figures from the run's report.

Table 1. Partition sign-off figures.

==============================  ==================
Figure                          Value
==============================  ==================
die                             879.36 x 903.42 um
setup slack, func slow          +0.514 ns
hold slack, fast                +0.046 ns
clock latency, slow             1.351 ns
clock skew                      0.122 ns
clock slew at registers         60 ps (typical)
power, workload                 27.3 mW
static IR drop                  0.05% (0.6 mV)
router violations, DRC          0, 0
registers                       2,622
==============================  ==================

The IR drop is read with ideal supplies on the partition's TopMetal1 pins.
The top's own drop, which adds to it, is not measured yet.

3. Changes that the run needed
==============================

A snapshot of the same layout, run before the pending list was cleaned up,
failed only on the pending rows under which nothing failed any more, and on
one structure item: ``cfg_taps[10]`` is an unread input. The last tap is
T - 1, which fits in ten bits for every legal T from 64 to 1024, so the
top bit of T cannot change it. The input is listed under ``[[allow]]`` with
that reason, and the port keeps the width of the interface datasheet.

4. Not checked
==============

Density rules were not run (the deck's note: "density was not checked").
The three RC corners come from one nominal rule set scaled by 1.12 and 0.88.
The partition's timing views were written from this layout, but the top has
not yet been timed against them after routing.
