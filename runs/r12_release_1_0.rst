.. ============================================================================
.. r12_release_1_0.rst : second make signoff, on the release commit
.. ============================================================================

======================================
R12 Release 1.0: make signoff again
======================================

1. What was run
===============

``make signoff`` ran once more on a clean clone of commit 1826416, the
commit that records R11 in the README, with ten threads. Since b987aec, the
commit of R11, only documents, run records and two own checks (the flow
stage check's rule for turned macros and the simulation stamp's inputs)
changed, so the layouts were rebuilt from the same scripts.

2. Result
=========

Both levels signed off again, and every own check passed:

::

    SIGNOFF PASS ssc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lokrum_ssc: 31 passed; not applicable: frozen, rebuilt, faults

The DRC deck found no marker at either level (the top's took 43 minutes). The whole run took 55 minutes.
Every figure of the sign-off command's figures line equals that of R11 at
both levels, among them the top's setup slack of +0.004267 ns, hold slack of
+0.085877 ns, die area of 6.929 mm2 and workload power of 131.34 mW, and the
partition's setup slack of +0.49466 ns and hold slack of +0.04042 ns. The
README's figures, taken from R11, therefore stand, and commit 1826416 is
release 1.0. CI passed on the same commit in 22 minutes.

3. What was not run
===================

``signoff run --release`` was not run.
