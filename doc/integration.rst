.. ============================================================================
.. integration.rst : hand-off views and integration of both levels
.. ============================================================================

=============================
Lokrum-SSC integration notes
=============================

1. Hand-off views
=================

Each level is handed over as the views in Table 1, built by ``make handoff``
into ``build/handoff/``. The partition's views come from its routed and
signed-off layout. The top's views follow once its layout is routed.

Table 1. Hand-off views.

==================  ==============================  ==============================
View                ``ssc_chan``                    ``lokrum_ssc``
==================  ==============================  ==============================
GDS                 ``ssc_chan.gds``                ``lokrum_ssc.gds`` (open)
LEF abstract        ``ssc_chan.lef``                not needed above the top
Liberty             slow, typical and fast, one     not needed above the top
                    session per corner
Netlist             ``ssc_chan.v`` (scan stitched)  ``lokrum_ssc.v`` (open)
SPEF                slow, typical and fast          ``lokrum_ssc_*.spef`` (open)
SDC                 ``func`` and ``shift``          ``func`` and ``shift``
==================  ==============================  ==============================

The three SPEF corners are extracted with the kit's one nominal rule set, and
sign-off scales its capacitance by 1.12 and 0.88 for maximum and minimum RC.

2. Partition abstract
=====================

The partition is 879.36 x 903.42 um. Its width is a multiple of the 0.48 um
Metal2 pitch, so that the copies mirrored about the Y axis (P2 and P3) keep
their pins on the routing tracks. The samples enter on the south edge and
every other pin leaves on the north edge, all within the 90 um strip on the
east side of the unmirrored partition, where the banks leave room. No pin
faces the 30 um channel between P0 and P1 or between P2 and P3. The supply
pins VDD and VSS are TopMetal1 straps, which the top reaches from its
TopMetal2 straps through vias only. Signals use Metal1 to Metal5.

The Liberty views are written from a constraint file without driving cells,
so that the clock port's driver is not counted into every arc. The clock
insertion delay of the partition is about 1.35 ns at the slow corner
(run record R04), and the top's ``clk`` trunk reaches the four partition clock
pins early by that amount, so that the partitions' registers and the top's
registers are clocked together.

3. Clocks, resets and test
==========================

``clk`` (128 MHz) and ``pclk`` (50 MHz) are asynchronous. Every crossing
between them is a two-flop synchronizer, a Gray count with the agreement
rule, or configuration qualified by a synchronized enable (interface
datasheet, section 3.9). Both resets are asserted asynchronously and released
through synchronizers, and must be held for at least two cycles of their own
clock. In the mode ``shift`` both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` at 1. The top has 24 chains on ``scan_in[23:0]`` and
``scan_out[23:0]``: chains 0 to 6 on ``clk``, chain 7 on ``pclk``, and chains
8 to 23 through the four partitions.

4. Port budgets
===============

The budgets of Table 2 are those of the constraint files, counted from the
mean clock arrival at the registers.

Table 2. Port budgets at the top.

===========  ==============  ================================================
Ports        Outside delay   Inside
===========  ==============  ================================================
``smp*``     3.5 ns          1.0 ns for the top's buffers and wire, 4.5 ns
                             outside the partition's own ports
``axis_*``   3.9 ns          an output register at each port
``apb_*``    9.0 ns          registered at the ports
===========  ==============  ================================================
