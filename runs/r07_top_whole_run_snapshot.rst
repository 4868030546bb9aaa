.. ============================================================================
.. r07_top_whole_run_snapshot.rst : whole sign-off run of the top's first route
.. ============================================================================

===============================================
R07 Whole sign-off run of the top's first route
===============================================

1. What was run
===============

The top's first final layout (detail-routed and filled, before the ECO stage
of commit 2ddc0e8 existed) was copied aside, and the sign-off command ran
every check on the copy with six cores, in 63 minutes, most of them in the
DRC deck's extra rules, which run on one core. The pending list of that
moment still carried rows for checks that the layout had not reached before.

2. Result
=========

Every check passed its own items, with three real misses and one bench
fault. The other failures of the verdict were pending rows under which
nothing failed any more, which were removed afterwards. Among the passes:

::

    PASS  electrical   19 of 19 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 1833 s
    FAIL  drc          3 of 4 items passed, 3770 s
            fail pending/*: nothing fails under the pending row lokrum_ssc:drc
            note: black boxes, not checked inside: ssc_chan (passed in
            build/signoff/ssc_chan/report.json)

The DRC deck, main and extra rules, found no marker in the top's GDS, and
LVS, routing, antenna, IR drop, crossings, equivalence and the levels pairing
passed likewise. The real misses were setup (-0.014 ns on one corner-turn
read), clock slew (254 ps on four pins at the typical corner) and an unread
input (``apb_pwdata[31:28]``); the bench fault made every gate simulation
from a random start fail. Table 1 gives each and what followed.

Table 1. Misses of the run and their fixes.

===================  ===========================================  ==========
Miss                 Fix                                          Commit
===================  ===========================================  ==========
gatesim              bench resets fall before the first edge,     639c506,
                     outputs judged after the reset has acted     a027ebb
structure            ``apb_pwdata[31:28]`` listed, with reason    639c506
slack                timing ECO stage on extracted parasitics     2ddc0e8
clocks               clock buffers upsized in the ECO rounds      fa809bb
===================  ===========================================  ==========

3. Not checked
==============

The layout of this run is not the final one: the ECO stage added about 300
cells, almost all hold buffers, and rerouted their nets. The final layout's
DRC has not been run, and its other checks are recorded in a later run.
