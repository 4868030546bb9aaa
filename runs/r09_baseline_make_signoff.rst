.. ============================================================================
.. r09_baseline_make_signoff.rst : whole make signoff of the 6.2 : 1 layout
.. ============================================================================

=====================================================
R09 Baseline: make signoff of the 6.2 : 1 layout
=====================================================

1. What was run
===============

``make signoff`` ran on a clean clone of commit 631b175 (the layout of R08,
6,557 x 1,055 um) with eight threads, as the fallback for the floorplan
redesign of R10. It rebuilt both levels to GDS, ran the sign-off command at
both levels, partition first, and the own checks of that commit (reset from
an unknown state, scan shift, TopMetal2 spacing). It took 84 minutes, of which
the top's DRC deck took 71.

2. Result
=========

The partition ended ``SIGNOFF PASS ssc_chan: 30 passed``. Every check of the
top passed, DRC included, but the verdict was a failure, because the pending
row that listed the top's DRC as not yet run excused nothing:

::

    FAIL  drc          3 of 4 items passed, 4281 s
            fail pending/*: nothing fails under the pending row lokrum_ssc:drc: remove the row
    SIGNOFF FAIL lokrum_ssc (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The own checks passed (reset from an unknown state at both levels in RTL and
gates, 24 scan chains shifted, no TopMetal2 spacing under 5 um).

3. What followed
================

The kit's DRC deck passes on the 6.2 : 1 layout, so without that row the
commit would have signed off at both levels. The row was removed with the
redesign (R10), whose layout is the one signed off in R11. This run stays the
fallback, with its outline of 6.2 : 1 against the requirement of about four
to one.
