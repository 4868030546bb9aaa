.. ============================================================================
.. design_review.rst : findings of the plan review and their fixes
.. ============================================================================

========================
Lokrum-SSC design review
========================

1. Review of the plan
=====================

The architecture plan was reviewed before any design work. The review worked
concrete cases by hand from the requirements and the plan, and nothing was
run then. Each finding was shown with its failing case and accepted. Its fix
is part of the Lokrum-SSC specification (spec) or interface datasheet
(interface), cited by section, and the run named last covers the case. The
findings are listed in Table 1.

.. list-table:: Table 1. Findings of the review.
   :header-rows: 1
   :widths: 7 38 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With whole-packet reports, the four profiles of one sustained-workload dump cannot leave together. While one 128-beat profile holds the link, the other channels produce 384 beats (49 kbit) with no macro or flop space to hold them.
     - high
     - Reports interleaved beat by beat with self-describing beats, two staging slots per source, drops counted and flagged, no source stalled, every report ended with ``axis_tlast`` (interface 3.6, 3.7).
     - ``lokrum_ssc`` bench run test=workload (four channels dumping together, no drop), test=backpressure (``axis_tready`` low longer than a dump)
   * - DR-2
     - Intervals closed at block boundaries are 7 or 8 blocks at M = 32. A 7-block dump integrates 112 of 127 chips (-1.2 dB, sidelobes near -20 dB), and the FFT sees an uneven time grid.
     - high
     - Interval ends at the K-th epoch, and the block holding it is swept once with a sum before and a sum after the epoch (spec 2.2, interface 2.7).
     - ``ssc_chan`` bench run test=epochs (epoch at index 0, 1, M/2 and M-1, compared with a direct correlation over K periods)
   * - DR-3
     - Tap 0 needs M/2+1 = 17 chips at M = 32, but a degree-7 state holds 7. Stepping for the rest costs at least 10 cycles a block, and ``smp_ready`` falls within three blocks.
     - high
     - Chips shifted into a chip register as the samples arrive, the backward generator used only for earlier chips (spec 2.1).
     - ``ssc_chan`` bench run test=degrees (degrees 7 to 12 at full rate, ``tap_stalls`` 0), test=workload
   * - DR-4
     - With pins on the side facing the top, about 120 nets of P0 and P3 must cross a 30 um channel that offers about 75 usable Metal2 and Metal4 tracks.
     - high
     - Pins on the north edge at the pin corner, opening into the corridor, width on the 0.48 um Metal2 grid (spec 8.2).
     - top-level global route without overflow, floorplan check of pin sides
   * - DR-5
     - The first interval after reset or enable dumps unwritten memory. Gate simulation fills it at random, so the first dump and the next window differ from run to run.
     - medium
     - A channel waits for its first epoch, and the opening block writes fresh and sends no dump (interface 2.3).
     - ``ssc_chan`` bench run test=resets and test=enable (RTL and netlist, random and all-ones memory), ``lokrum_ssc`` bench run test=reenable
   * - DR-6
     - Toggle handshakes fail when one domain is reset alone. An APB reset after an even number of writes leaves the channel running with ENABLE read as 0, a core reset after an odd number replays the last write, and a write during reset is reported failed and applied later.
     - medium
     - Configuration on ``pclk``, ENABLE crossing as a synchronized level, capture on its rise and after a core reset, writes to an enabled channel failed (spec 6.1, interface 3.9).
     - ``lokrum_ssc`` bench runs test=core_reset, test=apb_reset, test=both_resets (each reset alone and together, access in the first cycle after), test=enable_sweep (a core reset in each cycle of the crossing), test=apb
   * - DR-7
     - With a 127-chip code and T = 1,024 each path peaks four times, so three paths give two distinct modes, and a window placed at an alias near tap 1,018 runs past tap 1,023.
     - medium
     - Modes searched and the window placed over taps 0 to min(T, 2L)-1 only (interface 3.3).
     - ``lokrum_ssc`` bench run test=backpressure (window at both ends of the range), test=reenable (windows moved and kept), test=workload (three paths, three modes)
   * - DR-8
     - The ``smp*`` budget gave the partition 4.0 ns of the 7.8125 - 3.5 - 0.25 = 4.06 ns, leaving the top 62 ps for a port buffer and strip wire that need 0.3 to 0.5 ns.
     - medium
     - Top 1.0 ns, partition ``smp_*`` input and output delays 4.5 ns (spec 10).
     - flat timing on every ``smp*`` path at the slow corner
   * - DR-9
     - The dump latency could not be measured, because the strobe was an internal event that the bench cannot see and netlists rename.
     - medium
     - Strobe defined on port events (interface 2.6), computed by the bench, internal bound checked by an RTL assertion (spec 4.3).
     - ``ssc_chan`` bench run test=workload (``dump_latency_cycles`` at most 7 on RTL and netlists)
   * - DR-10
     - The heights did not add up, 25 + 1,140 + 140 = 1,305 um against a 1,280 um die.
     - low
     - Corridor of 115 um, which still holds about 130 nets each way in about 30 um of tracks (spec 8.1).
     - floorplan check (outline derived, sum checked)
   * - DR-11
     - Allowing only even T narrowed the required range without need, since an odd T costs one idle cycle a block and T+1 is at most 1,024.
     - low
     - Any T from 64 to 1,024 (spec 4.1, interface 2.6).
     - ``ssc_chan`` bench run test=taps (T = 65 and 1,023 at full rate, bank assertions on)

2. Second reading
=================

A second reading of the plan found the five cases of Table 2, each entered
because it held for the plan as written.

.. list-table:: Table 2. Cases of the second reading.
   :header-rows: 1
   :widths: 7 38 35 20

   * - ID
     - Failing case
     - Disposition
     - Covered by
   * - R2-1
     - Re-enabling a channel during its last dump changed the configuration under that dump.
     - Fixed. Capture waits until the channel is idle and the top holds no work of the old run (interface 2.3, 3.9).
     - ``ssc_chan`` bench run test=enable, ``lokrum_ssc`` bench run test=reenable (also a re-enable while the last beat of the old run waits at the port)
   * - R2-2
     - The first interval was correlated with unaligned chips when its epoch fell inside a block.
     - Fixed. After capture, samples are accepted and discarded until the first epoch, which starts block 0 (interface 2.3).
     - ``ssc_chan`` bench run test=enable, test=epochs
   * - R2-3
     - The beat carrying ``axis_tlast`` could itself be dropped.
     - Fixed. A third staging slot takes only a report's last beat, and later reports are dropped whole while it is occupied (interface 3.7).
     - ``lokrum_ssc`` bench run test=backpressure
   * - R2-4
     - After a re-enable the Doppler window could lie outside the new tap range.
     - Fixed. Capture clears the period count and sets the window to taps 0 to 63 (interface 3.4).
     - ``lokrum_ssc`` bench run test=reenable
   * - R2-5
     - Gray-coded counts could change several bits at once, after a core reset or where one counter served several sources.
     - Fixed. Each count crossing to ``pclk`` steps by at most one per cycle: drops of all sources are first collected in a pending count on ``clk`` that feeds one Gray counter, and the APB copy takes a sample once the next sample is not below it (interface 3.8).
     - ``lokrum_ssc`` bench run test=core_reset (a core reset with drop counts non-zero, every APB read a value the count held), test=count_sweep (reads of EVENTS back to back while the refused count steps in every ``clk`` cycle, each within six ``pclk`` cycles of the count)

3. Reset cases
==============

Each reset of the design (``rst_n`` and ``presetn``) is exercised in the
cases of Table 3. A case is covered by the bench run named in the table, at
the partition (``ssc_chan``) or the top (``lokrum_ssc``). Minimum lengths and
the effect of each reset alone are those of the interface datasheet, sections
2.10 and 3.9. The partition has one clock, so the crossing cases exist at the
top only. A sweep places the reset once in each ``clk`` cycle of the window,
which also places it at least once in each ``pclk`` cycle, and each offset is
judged on its own: no sample is accepted and no APB transfer completes while
its reset is low, no report or count is lost or invented, and the registers,
counts and enables read as specified afterwards.

The results are those of the last run of every listed run in the simulator
(``make check``) and in Verilator, both on the RTL.

.. list-table:: Table 3. Reset cases and the runs that cover them.
   :header-rows: 1
   :widths: 22 12 36 30

   * - Case
     - Reset
     - Run and what it checks
     - Result
   * - alone, in mid-traffic
     - ``rst_n``
     - ``lokrum_ssc`` test=core_reset (four channels streaming, drop counts non-zero, reads of the counts throughout) and the random runs below; ``ssc_chan`` test=resets (between dumps, during a dump, while a dump drains)
     - pass
   * - alone, in mid-traffic
     - ``presetn``
     - ``lokrum_ssc`` test=apb_reset (four channels streaming, every channel disabled within four ``clk`` cycles, registers at reset values) and the random runs below
     - pass
   * - access in the first cycle after
     - ``rst_n``
     - ``ssc_chan`` test=resets (capture at edge 0 and a sample accepted at edge 1, the first at which ``smp_ready`` is high); ``lokrum_ssc`` test=core_reset and the random runs below (samples offered through the reset and in the first cycle after it, ``smp_ready`` low at the first two edges, capture by edge 7)
     - pass
   * - access in the first cycle after
     - ``presetn``
     - ``lokrum_ssc`` test=apb_reset and test=both_resets (a write started in the first ``pclk`` cycle after the release, carried out and read back); the random runs below (that write, or a read held through the reset and carried out after it)
     - pass
   * - minimum length, alone
     - ``rst_n``
     - ``lokrum_ssc`` test=core_reset, test=enable_sweep and the random runs below (two ``clk`` cycles); ``ssc_chan`` test=resets and test=xstart (two cycles)
     - pass
   * - minimum length, alone
     - ``presetn``
     - ``lokrum_ssc`` test=apb_reset, test=presetn_sweep and the random runs below (40 ns, two ``pclk`` cycles)
     - pass
   * - minimum length, together
     - both
     - ``lokrum_ssc`` test=both_resets (two cycles of each clock, in mid-traffic)
     - pass
   * - from a random start state
     - ``rst_n``
     - ``lokrum_ssc`` test=reset_alone_seed5 and test=reset_alone_seed23, two core resets in each (random traffic on a random set of channels with random configurations, reset of two ``clk`` cycles early, after a random profile, during a map or while the last dumps drain; every count 0 afterwards, ENABLE and the configuration kept, capture by edge 7, the next segment offered from the first cycle after the reset and received whole); ``ssc_chan`` test=random (resets of two to five cycles at random points of random traffic) and test=xstart (reset from power-up)
     - pass
   * - from a random start state
     - ``presetn``
     - ``lokrum_ssc`` test=reset_alone_seed5 and test=reset_alone_seed23, two APB resets in each (the same traffic and phases, reset of two ``pclk`` cycles; every channel disabled within four ``clk`` cycles, reports under way ended whole, DUMPS, EVENTS and DROPS kept, registers at reset values, a read held through the reset or a write started at its release carried out, then a segment on a new set of channels received whole)
     - pass
   * - in each cycle of the ENABLE crossing
     - ``rst_n``
     - ``lokrum_ssc`` test=enable_sweep (offsets 0 to 13 ``clk`` cycles from the setup phase of the ENABLE write, a whole segment checked after each)
     - pass
   * - in each cycle of the ENABLE crossing
     - ``presetn``
     - ``lokrum_ssc`` test=presetn_sweep (offsets 0 to 15 ``clk`` cycles from the setup phase of the ENABLE write; the write is carried out after the reset when it had not completed, else ENABLE reads 0 and the channels are disabled; a whole segment checked after each)
     - pass
   * - in each cycle of the configuration capture
     - ``rst_n``
     - ``lokrum_ssc`` test=enable_sweep (the offsets run past the capture, about 10 cycles after the setup phase)
     - pass
   * - in each cycle of the configuration capture
     - ``presetn``
     - ``lokrum_ssc`` test=presetn_sweep (as above, past the capture; the configuration reads its reset values after each)
     - pass
   * - in each cycle of the status counts
     - ``rst_n``
     - ``lokrum_ssc`` test=count_sweep (offsets 0 to 15 ``clk`` cycles after refused sample 21 of channel 0, whose Gray code has five ones; every read of EVENTS at most the count, 0 once settled, capture again by edge 7)
     - pass
   * - in each cycle of the status counts
     - ``presetn``
     - ``lokrum_ssc`` test=count_sweep (the same offsets; every read at most the count, the count itself once settled, ENABLE and the configuration at reset values)
     - pass

Note that a zero-delay simulation moves every bit of a Gray count at the
same instant. The count sweep therefore checks what each reset does to the
counts, but cannot show a sample taken while several bits move. The copy's
rule, which shows a sample only once the next one is not below it, guards
that case, and it is judged by the structure of the crossing (specification,
section 6.1), not by the bench. Each new check was seen to fail on a planted
fault, in a copy of the RTL outside the repository: test=presetn_sweep on a
register file that takes no setup phase from a transfer held through the
reset, and test=count_sweep on a refused count that the APB reset also
clears.

The runs test=reset_alone_seed5 and test=reset_alone_seed23 take their seed
from the run name. The case generator draws the configurations and the
traffic from it, and the bench draws the channels, the phase and the cycle
of each reset. Each run holds four resets, two of each kind, and meets each
phase once. Random APB reads run throughout, and a back-pressure burst
before the reset leaves the drop count non-zero. Both runs were seen to fail
on four planted faults in a copy of the RTL: a dump count that the APB
reset also clears, a drop count cleared by the APB reset instead of the core
reset, ENABLE cleared by the core reset, and a result stream reset by the
APB reset. A release of ``apb_pready`` one ``pclk`` cycle early, together
with the APB logic, was not caught, since the bench checks ``apb_pready``
only while ``presetn`` is low and from the fourth ``pclk`` edge after it
rises.

4. Review of the floorplan redesign
===================================

The floorplan was redesigned to bring the strip to about four to one
(specification, section 8). The new section 8 was reviewed before the layout
that it describes was signed off, by a reader who had no part in it and got
only the requirements and that section. The findings are listed in Table 4,
with the disposition and the run that covers each.

.. list-table:: Table 4. Findings of the floorplan review.
   :header-rows: 1
   :widths: 7 8 37 28 20

   * - ID
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - F-1
     - high
     - The die met the 7 mm2 cap with 0.4% to spare (6.973 mm2), so a partition that grew by one row or a top that grew by 0.5% would break the cap or the 63% utilization.
     - Accepted in part. The RTL is frozen, so the cells placed are the ones counted. The logic between the macro pairs was narrowed by 34.56 um to bring the top's utilization back into its band once the receivers' regions were widened, which also leaves 1.0% under the cap (6.929 mm2).
     - sign-off goal on die area at both levels; own floorplan check (utilization band) on the placed and final layouts
   * - F-2
     - medium
     - The top's utilization is averaged over fenced areas (the receivers' regions and the macro gaps), so the logic outside them starts denser than the stated figure.
     - Accepted. Section 8.1 now also gives the utilization of the top's logic outside the receivers' regions.
     - own floorplan check; global route without overflow
   * - F-3
     - medium
     - The corridor and plain channels hold no cells, so nets from P0 and P3 to the top region cross up to 1.3 mm without a legal site for a repeater or clock buffer.
     - Accepted as a risk, no change. The receivers' regions take any repair or clock buffer that the tools place in them, and the nets that cross the corridor start and end in registers.
     - sign-off electrical (slew, capacitance, fanout) and clocks at the top; flat timing across the hierarchy
   * - F-4
     - medium
     - The 30 um routing strip in each macro gap gives 124 vertical tracks against about 250 nets that leave the gap at its mouth.
     - No change. The register bands on both sides of the strip also carry vertical wires, and the strip holds no rails or via stacks (section 9). The global route ends without overflow in the gaps.
     - global route of the top without overflow (flow stage 5_route)
   * - F-5
     - low
     - The section said that the macro pairs lie on the 0.48 um site grid. A pair is 482.68 um wide (1,005.58 sites), so only the partitions do.
     - Fixed in section 8.1. The macros need no site alignment, and their pins are reached by the router.
     - detailed route with no violation; DRC in sign-off
   * - F-6
     - low
     - Turned upright, the macros' Metal2 pins face a vertical edge and are reached on Metal3 at 0.42 um, and their Metal4 supply stripes run along Metal5, so only TopMetal1 straps with stacked vias can reach them.
     - Accepted. Section 9 gives the strap pitch over the macros and the via stacks, which join VDD, VDDARRAY and VSS.
     - detailed route with no violation; sign-off grid, IR drop, DRC and LVS at both levels

5. Review of the power grid
===========================

The grids of both levels gained Metal5 straps, which changed the power grid
section of the specification (section 9). The new section 9 was reviewed
before the layouts on it were signed off, by a reader who had no part in it
and got only the requirements and that section, with the kit's technology
and SRAM views to check figures against. The findings are listed in
Table 5, with the disposition and the run or check that covers each.

.. list-table:: Table 5. Findings of the power grid review.
   :header-rows: 1
   :widths: 7 8 37 28 20

   * - ID
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - G-1
     - medium
     - The top's TopMetal2 straps are its top metal, so the chip can feed them only at their ends. An 8 um strap of 5,440 um (9.9 ohm) carrying 5.2 mA drops 6.4 mV (0.53%) fed from both ends and 25.6 mV (2.1%) from one, while the top's analysis takes the straps as ideal sources.
     - Accepted. The integration notes ask for a feed at both ends of every strap. From release 1.2 the sign-off analysis feeds the top only at both ends of every TopMetal2 strap and each partition only where those straps cross its TopMetal1 pins, and section 9.3 gives the analysed drop in place of the hand figure.
     - sign-off IR analysis with the feed points of each level (run record R15); own IR sum
   * - G-2
     - medium
     - The top's TopMetal1 straps recur every 25 um a net, so a channel narrower than 27.4 um with rows could hold a VSS strap and no VDD strap, and its VDD rails would float.
     - No change. The plain channels are hard blockages and have no rows, so no rail lies in them. Section 9.2 now says which parts of the corridor and strip have rows.
     - sign-off grid check (every supply shape connected) at both levels; own floorplan check (channels)
   * - G-3
     - medium
     - Metal5, TopMetal1 and TopMetal2 lie below the kit's minimum densities (35%, 25% and 25%) without fill.
     - No change. Metal fill is left to the chip, as is usual for a hardened block, and the blocks' DRC runs leave the kit's density rules out. The integration notes say so.
     - not checked at block level
   * - G-4
     - medium
     - A bank's VDD column is two pins, ``VDD!`` and ``VDDARRAY!``, with a gap between them. If only ``VDD!`` were joined, the array supply would float.
     - Accepted. Both pins are tied to VDD and each takes its own via array along its overlap, with none over the gap (1,824 cuts on ``VDDARRAY!``). Section 9.1 now names both.
     - sign-off grid and LVS checks at both levels
   * - G-5
     - low
     - The mesh has no vias down to the rails, so the cells' current never flows through it, and its load in Table 10 (now Table 15) of the specification was not a load.
     - Accepted. Section 9.1 says that the mesh only shares current between TopMetal1 straps, and Table 15 gives its load only where a stack is lost.
     - IR drop before and after the straps (run record R13)
   * - G-6
     - low
     - The kit's via current limits are per um2 of cut, 0.014 mA per Via4 cut and 0.25 mA per TopVia1 cut, not 0.4 and 1.4 mA.
     - Accepted. Section 9.3 uses the per-area reading. A bank strap's cuts carry under 1 uA each.
     - argued from Table 15 of the specification
   * - G-7
     - low
     - The TM2.bR spacing allows a 13 um pitch of 8 um straps, so it does not set the 60 um pitch.
     - Accepted. Section 9.2 now says that TM2.bR sets the space within a pair and the end-fed drop the pitch.
     - own TopMetal2 spacing check on the final layout
   * - G-8
     - low
     - 13.0 mW at 1.2 V is 10.8 mA, 5.9 mA over 32 straps is 0.18 mA, and eight irregular pins plus one regular ``VSS!`` pin are left without a strap.
     - Accepted. The figures are corrected.
     - none needed

6. Review of the clock gating plan
==================================

Release 1.2 gates every enable group of both levels, which changed the
plan's clocking (specification, section 6.3). A first version of that
section was reviewed before the RTL was changed, by a reader who got only
the requirements and that section. The findings are listed in Table 6, with
the disposition and the run or check that covers each. The section was
rewritten on them.

.. list-table:: Table 6. Findings of the clock gating review.
   :header-rows: 1
   :widths: 7 8 37 28 20

   * - ID
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - C-1
     - high
     - The dump receivers' capture registers get a gate whose condition includes ``dump_valid``, a partition output, while the plan says every condition is a registered decode. The latch closes up to 0.45 ns earlier than the flop it replaces.
     - Accepted in part. The receiver stands over its partition's pins, so ``dump_valid`` comes from the partition's output register through less than 100 um of wire and keeps most of its cycle. Section 6.3 says so.
     - sign-off gating setup check at each receiver gate (top, slow corner); flat timing of both levels
   * - C-2
     - high
     - Gated on the stream alone, the capture registers would keep power-up or scan contents after a reset until the first dump, where the free registers loaded the partition's idle zero on the first edge. The premise that the partition drives zero when idle is only argued.
     - Accepted. A settle flop, set by the receiver's reset, opens the gate on the first edge after it. The premise is asserted at the partition's dump output and at the receiver.
     - assertions in both benches (every run); own check ``check-gating`` (the receiver proved against release 1.1's on the premise); reset from an unknown state
   * - C-3
     - high
     - "Code step" or "their own steps" need not be the whole load condition: reloads, clears and registers loaded one cycle after a gated one would be lost behind a closed gate.
     - Accepted. The condition is the OR of every branch that assigns the group, and a register loaded a cycle later takes the later condition. Section 12 lists each condition as written in the RTL.
     - ``make equiv-release``: both levels' synthesized netlists proved equal to release 1.1's RTL from reset, the receivers boxed
   * - C-4
     - medium
     - The break-even arithmetic did not follow from the stated formula, and a size alone is not a rule, since a gate that is open in most cycles never pays.
     - Accepted. Table 6 of the specification gives the break-even size by duty for both levels, and the rule is at least 4 flops at a duty of at most one half.
     - per-group duty from the workload's activity (section 12); workload power at sign-off (run record R15)
   * - C-5
     - medium
     - At M = 32 the sweep steps one tap a cycle, so a gate on the tap count would be open on nearly every edge.
     - Accepted. The tap count (duty 0.94) stays free. The row count (0.47) is gated.
     - per-group duty (section 12)
   * - C-6
     - medium
     - The plan did not say what drives each gate's test enable.
     - Clarified. ``scan_en`` or ``test_mode`` holds every gate open in shift and in capture under test, as for the gates of release 1.0. A condition is then observed in capture only through its other loads. No pattern generation is part of the design.
     - own scan shift check through every chain; sign-off timing in shift mode
   * - C-7
     - medium
     - If the tree balanced a gate's clock pin like a flop, its flops would arrive late, and an x1 gate cannot drive 64 flops.
     - Clarified. The tree builder balances the gated flops with the free ones by starting the gate early, and buffers every gated net of more than eight flops.
     - sign-off clock slew and skew at both levels; hold at the fast corner in both modes
   * - C-8
     - low
     - The enable budget left out sign-off's derates, and the gates on ``pclk`` were not budgeted.
     - Accepted. Section 6.3 names both. Each gate's condition is timed at the gate by sign-off.
     - sign-off setup and hold at every gate, both modes, both corners
   * - C-9
     - medium
     - Capture groups load settings from ``pclk``. With a gate, the qualifier moves into the clock path.
     - Clarified. The capture strobe follows the synchronized enable and becomes the gate's condition. Sign-off's crossing check accepts a clock gate behind a listed synchronizer as the qualifier.
     - sign-off crossing check at the top
   * - C-10
     - medium
     - A synchronous clear behind a closed gate would be lost, and a gate whose condition is unknown after reset would leave its flops unknown.
     - Accepted. Clears are part of each condition (C-3), and every condition comes from reset registers.
     - own reset from an unknown state at both levels
   * - C-11
     - low
     - The plan gave no expected saving, and the pipeline stages of the dump path stay free though they idle most of the time.
     - Accepted in part. Table 8 of the specification gives the expected saving. The data stages stay free, because gating them by their valid would change what they hold.
     - workload power at sign-off (run record R15)
   * - C-12
     - low
     - The plan named no verification.
     - Accepted. Section 6.3 ends with the four checks.
     - as listed there

7. Review of the release 1.3 change
===================================

Release 1.3 takes each clock gate's test enable from ``scan_en`` alone and
gives the ID a new revision, as an ECO on release 1.2's layouts
(specification, sections 6.3, 6.4 and 12). A description of the change, the
ECO and its tests was reviewed before any RTL or layout changed, by a reader
who got only the requirements and that text. The findings are listed in
Table 7.

.. list-table:: Table 7. Findings of the release 1.3 review.
   :header-rows: 1
   :widths: 7 8 37 28 20

   * - ID
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - R13-1
     - must-fix
     - Equivalence with ``scan_en`` and ``test_mode`` both held at 0 passes a netlist whose gates still take ``test_mode``, since the test enable is 0 there in both releases. Shift simulation and timing cannot see it either.
     - Accepted. The ECO's sign-off configurations and the project's layout equivalence of the ECO hold ``scan_en`` alone, so ``test_mode`` is free on both sides. The ECO stage traces every gate's test enable pin to one cell and stops unless both its inputs come from ``scan_en``.
     - sign-off ``equiv`` and ``rtl`` of both ECO configurations; ``make eco-checks`` (layout equivalence); the ECO stage's trace
   * - R13-2
     - should-fix
     - One capture pattern leaves every gate whose condition is true in it open in both releases, so a gate left on ``test_mode`` there passes.
     - Accepted in part. The capture test judges every gate in one load (the partition's 50 gates, 44 closed and 6 open; the top's 477 with the partitions'), and release 1.2's netlists fail it. A gate left on ``test_mode`` is caught by the equivalence of R13-1, not by the capture test.
     - ``check-capture`` at both levels and both clocks; ``check-capture-fault`` on release 1.2's layouts; R13-1
   * - R13-3
     - must-fix
     - Some conditions read input ports, so they are unknown in capture unless the tester holds those ports. A condition that read a macro output would be unknown after the load.
     - Accepted. The conditions' inputs were traced: reset flops, and the ports ``cfg_enable``, ``smp_valid`` and ``smp_epoch`` (partition) and the APB select, enable and address and ``axis_tready`` (top), never a macro output. The scan procedure holds every functional input across the capture (specification 6.4, integration datasheet section 7).
     - ``check-capture``: each condition's fan-in traced to scan flops, constants and ports (a planted SRAM output fails it), and no condition unknown after the load in the four-state simulator, the macros never written
   * - R13-4
     - must-fix
     - Neither timed mode times the change of ``scan_en``, which reaches 277 gates at the top and the partitions' gates across the die.
     - Accepted. The project's flat timing of the final layouts gets a third mode, ``capture``: the ``shift`` constraints with ``scan_en`` free and driven up to 10 ns after either clock's edge, at both corners. The integration datasheet gives the budget.
     - ``check-flat-final`` (mode ``capture``) on the ECO's layouts
   * - R13-5
     - should-fix
     - The plan named no ``[frozen]`` items or targets, and a diff against the synthesized netlist would differ at every flop.
     - Accepted. The partition keeps base layers, ports, pins, pin order, outline and clock tree, with no cell added, removed or moved. The top keeps placement (the new cones' cells and the removed cells listed), ports, pins, outline and clock tree. The comparison is with release 1.2's final layout, and equivalence compares with the patched RTL's netlist.
     - sign-off ``frozen`` and ``goals`` of both ECO configurations
   * - R13-6
     - note
     - The rewiring is exact but leaves the partition's ``test_mode`` input buffer with no load and the port read by nothing, and the partition's Liberty views change.
     - Accepted. Both are kept so that no cell moves. The unread port is listed in the ECO configuration, and the partition's views are written again from the ECO's layout, one corner a session.
     - sign-off ``structure`` and ``levels``
   * - R13-7
     - note
     - Bits 0 and 1 of the revision swapped would give release 1.2's ID.
     - Accepted. The top's testbench compares the whole ID word.
     - bench run ``apb`` on the patched RTL and netlists (sign-off ``bench`` and ``gatesim``)

8. Review of the release 1.4 floorplan
======================================

Release 1.4 brings the die to at most 6.6 mm2 with a new outline at both
levels (specification, section 8). Section 8 of the specification, with the
first candidate outline (6.581 mm2, the partition at 68.6% and a corridor of
33 rows), was reviewed before any layout changed, by a reader who got only
the requirements and that text. The findings are listed in Table 8, and the
trials that settled them are in run record R18.

.. list-table:: Table 8. Findings of the release 1.4 floorplan review.
   :header-rows: 1
   :widths: 7 8 37 28 20

   * - ID
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - R14-1
     - high
     - The requirements start both levels at 63%. The partitions, macros and the top's room at 63% with the strips and channels come to about 6.81 mm2, so no outline under 6.6 mm2 starts there.
     - Accepted in part. The area goal of 6.6 mm2 stands, so both levels start at about 67%, and only where a trial showed room for it (specification 8.4). The README names the departure from the requirements' starting figure, and the floorplan check holds each level to its new band.
     - trials of run record R18; ``check-floorplan`` (bands 66.5 to 68% and 66 to 67.5%); sign-off goal ``die_area_um2``
   * - R14-2
     - high
     - The partition's only routing peak (101%) lies in its column, which the plan narrows by 24 um, so its vertical tracks fall by 7.7% and the peak rises to about 109%.
     - Accepted. The trial of that column left one Metal2 edge over beside bank 1, with its tightest gcell at 109%. The column is narrowed by 19.2 um and the band under the banks loses three rows (67.1%): no edge over, tightest 103%, no violation in detailed routing.
     - partition trials A and B (R18); sign-off ``routing`` and ``drc`` of ``ssc_chan``
   * - R14-3
     - high
     - The corridor, where the top peaked at 116%, loses four rows, so its Metal3 and Metal5 tracks fall by 7% to 11%.
     - Accepted in part. A corridor of 35 rows reached global routing in three top trials and one of 33 rows in four. Where the places of the edges over were kept, all but one lay in the macro gaps, and that one at P1's north edge in a 35-row trial. The 33-row corridor helps the gaps by leaving the logic between the pairs 32.64 um wider, and its release layout has no edge over. The receivers' regions now end on a row (16 rows, 60.48 um).
     - top trials T1 to T8 (R18); global route of the release layout; sign-off ``routing``
   * - R14-4
     - medium
     - The two standby outlines, taken together, come to 6.603 mm2.
     - Accepted. The combined outline, with the logic between the pairs 52.80 um narrower (6.599 mm2), was tried.
     - top trials T2, T4, T5 and T8 (R18)
   * - R14-5
     - medium
     - A trial judged at global route without the derate can pass by up to 0.36 ns that sign-off takes away, and a spacing loss on clock nets shows only in detailed routing.
     - Accepted in part. The flow times with the sign-off constraints, the 5% derate included, and a trial with no edge over is routed in detail to the flow's last timing on extracted parasitics. No per-gcell limit of 100% is set, since release 1.3 routed without a violation at 116%. The release 1.3 outline was not rerun as a control.
     - trials of R18; sign-off of release 1.4
   * - R14-6
     - medium
     - The lane and the receivers' regions hold no Metal5 strap, and the plan gives them no path to the grid; fed along Metal1 rails alone, one clock buffer there would drop 18 mV.
     - No change. Section 9.2 of the specification gives those rows TopMetal1 via stacks, now every 25 um. Sign-off's IR analysis covers every instance there. In release 1.4 the top's worst cells lie in channel 3's macro gap (3.49 mV on VDD, 0.29%), not in the corridor.
     - sign-off ``ir`` of ``lokrum_ssc`` (run record R18)

9. Review of the ECO provisions
===============================

Release 1.5 adds spare modules, a metal-programmable revision field and
decoupling cells to both levels (specification, section 13). A first text
of that section, with section 8 for context, was reviewed before any layout
of the release was committed, by a reader who got only the requirements and
that text. The findings are listed in Table 9 with their dispositions, and
section 13 was revised after them.

.. list-table:: Table 9. Findings of the ECO provisions review.
   :header-rows: 1
   :widths: 7 8 37 28 20

   * - ID
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - R15-1
     - high
     - Setup is signed off at 1.08 V, 10% under nominal. A droop target of 10% on top of the static drop leaves no room for the supply's own tolerance; with a supply held to 5% the droop may be 56 mV.
     - Accepted in part. The section now shares the 10% between the supply's tolerance, which the chip must hold to 3% at the bumps (a new requirement in the integration datasheet), the static drop (0.5% for both rails), and the droop, whose target is 6% (72 mV). A supply held only to 5% would leave about 4.5%, which the estimate does not meet; that case is for the chip's power integrity.
     - specification 13.3; integration datasheet; ``make decap-budget``
   * - R15-2
     - high
     - The conclusion rests on assumptions each of which alone breaks the target: input capacitance counted whole, the other logic spread evenly, a macro's access charge spread evenly over its access.
     - Accepted in part. Input and wire capacitance of held nets now count at one half, and the clock trees and registers at one half a rising edge, with the reason. The budget also gives the droop with half of each macro access in the first nanosecond. No time-resolved power trace was made, so the droop stays an estimate, and the record says that it was not measured.
     - ``make decap-budget``; run record R19
   * - R15-3
     - high
     - The decoupling is not derived per level. Alone, a partition needs about 312 pF of cells and droops 13.8% with 180 pF, and the pooling rests on an unsourced 30 milliohm.
     - Accepted. Section 13.3 gives each level's need alone (a partition 330 pF of cells, the top none) and derives the pooling from the TopMetal2 straps (about 0.15 ohm and 5 mV from a partition to the top region's middle). Every free gap of four sites or more takes a decoupling cell at both levels.
     - specification 13.3; ``make decap-budget``
   * - R15-4
     - high
     - The cells are dont_touch only from the floorplan on, so synthesis can fold each tie's constant through its buffer into the read logic, and the unloaded tie can be placed anywhere.
     - Accepted. Synthesis holds the wrapper's cells and nets under dont_touch, the layout sets both ties beside their buffer after placement and fixes them, and the spare check also checks each revision bit on the final layout: three cells, the buffer's input on the tie that gives 0x02, the buffer driving the read logic, and the ties within 20 um of it.
     - synthesis reports; spare check (``check-spares``) and its faults
   * - R15-5
     - medium
     - The spares are fixed before the timed placement, not after global placement. Placed utilization rises to 68.5% and 68.4%, the figure of the rejected partition trial.
     - Accepted in part. The partition's spares go in after its timed placement and repairs. At the top the gaps' and the lane's modules go in after the first global placement, which orders the chains, and before the timed placement, and the others settle into free sites once the logic is legal, all before the clock tree. Fixed after the repairs, the top's modules left the macro gaps too little room (a register moved 600 um), and fixed before the timed placement everywhere they cost the FFT's read paths 0.14 ns (run record R19). The floorplan check holds the utilization at the floorplan, before the spares, and the section says so. The cells after routing are in Table 24.
     - ``check-floorplan``; global route of the release layouts (R19)
   * - R15-6
     - medium
     - The claim of 3% more Metal2 in the column is a setting, changes section 8.2's 55% and cites a layout run made before the review.
     - Accepted. Section 8.2 now gives 58%, and run record R19 gives the overflow and the tightest gcell with the spares in place.
     - run record R19; global route of ``ssc_chan``
   * - R15-7
     - medium
     - Section 8 keeps each receivers' region for its receiver alone, so spares there break it and may fail the keep-out check.
     - Accepted. Section 8.1 now names the receivers' spares, and the floorplan check on the final layout passes with them.
     - ``check-floorplan-final``
   * - R15-8
     - medium
     - A used spare flop on the nearest leaf may take a gated clock that the fix does not want, and one more sink moves the others, with top hold at +0.034 ns.
     - Accepted. The procedure joins the leaf of the clock gate that the fixed logic runs on, and the change is signed off in every mode and corner.
     - specification 13.1; integration datasheet
   * - R15-9
     - medium
     - A used spare flop with its scan enable tied low breaks full scan, and the nearest chain may be of the other clock domain.
     - Accepted. A used spare flop always joins a chain of its own domain, and the scan shift simulation is run again.
     - specification 13.1
   * - R15-10
     - medium
     - 180 pF takes 64% of a partition's free room, which the text does not show fits, and it sizes the cells after routing while placing them before.
     - Accepted. Each level takes decoupling cells in every gap of four sites or more before detailed routing, and Table 24 gives what the routed layouts hold.
     - Table 24 from the release layouts
   * - R15-11
     - medium
     - Arithmetic and citations: 304.4 pC, the typical droop, denominators that appear nowhere, R18 named for power, and the 2% reason circular.
     - Accepted. The figures were recomputed by the budget script, the denominators are named (logic cells of release 1.4's final layouts), and the count is tied to the registers' density.
     - specification 13.1 and 13.3
   * - R15-12
     - low
     - In the band above the macros, 139.3 + 18.1 + 2.1 um leaves 0.5 um of the 160 um reach, and the reach's reference points are not defined.
     - Accepted in part. That region takes a 20 x 3 grid (138.3 um), and the reach is defined between cell centres, in Manhattan distance. A used spare counts as a register. The top's modules outside the gaps and the lane settle among the legal logic and move by up to about 45 um, so the top's reach is 200 um, and the partition's stays 160 um.
     - spare check
   * - R15-13
     - low
     - The module's flops rest on an uncited flop census, one mux a module, and tie-low cells only.
     - Accepted. The section names the registers of the final layouts and that a constant 1 costs an inverter.
     - specification 13.1
   * - R15-14
     - low
     - The droop is not measured.
     - Accepted. The record says so.
     - run record R19

10. Review of the metal-only change
===================================

Release 1.6 changes the mode rule of release 1.5's routed top in metal alone
(specification, section 14). The first text of section 14 was reviewed by a
reader who got only the requirements and that text, after the ECO stage's
trial layouts had been run. The findings are listed in Table 10 with their
dispositions, and section 14 was revised after them.

.. list-table:: Table 10. Findings of the metal-only change review.
   :header-rows: 1
   :widths: 7 8 37 28 20

   * - ID
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - R16-1
     - medium
     - At R = 2L a path that peaks at tap 0 across the wrap, reported twice by release 1.5, is reported nowhere by the new rule, and the section did not say what the bench expects there.
     - Accepted as the rule of the change: taps 0 and R-1 are never modes. Section 14.1 and the interface datasheet now say that such a path gives no mode. A cyclic judgement would need new registers and cannot be made in metal.
     - ``mode_ends`` run, channel 1 (R = 254); model unit tests
   * - R16-2
     - low
     - Peaks at taps 0 and 1 cannot stand in one profile, and at R = 64 every window start is 0, so an ends-only profile there proves nothing about the window.
     - Already met by the case: each peak has a profile of its own, plateaus at both ends are sent, and the ends-only profile runs at R = 128 after a profile whose window start is 48. Section 14.5 now says so.
     - ``mode_ends`` run, channels 0 and 2
   * - R16-3
     - medium
     - Table 26 did not state its conditions. Without the 5% derate, channel 2's margin (then 0.07 ns) would be about -0.3 ns.
     - Accepted. The figures are on extracted parasitics with the constraints' 5% derate, slow corner and maximum RC for setup, fast and minimum RC for hold, as sign-off times them; section 14.4 now says so. Sign-off's own slack of the ECO's top is in run record R20.
     - ECO stage report; ECO sign-off, slack
   * - R16-4
     - low
     - "Two nor2 gates at most" is wrong for channel 2, whose first-beat term passes an inverter and two nor2 gates.
     - Accepted. The element term, the latest, passes two nor2 gates; channel 2's first-beat term, which arrives earlier, takes an inverter first. The sentence is corrected.
     - specification 14.4
   * - R16-5
     - low
     - The planner checked the new function at the root alone, so an edited gate with another load would change that load unseen until the layout's equivalence proof.
     - Accepted. The planner now also requires every net outside the root's fanout to keep its value on every vector, unless all its loads lead only to the root. A copy of the start netlist with a buffer added on channel 0's edited nand2 makes it fail.
     - ``eco_plan.py``; equivalence of the layout netlist
   * - R16-6
     - medium
     - The end-rule steering kept in the patched RTL is never observable, so its mutants survive and its stuck-at faults are redundant for scan test.
     - Kept, since without it the equivalence proof of the layout did not finish (145 points undecided after 1,800 s; with it, equivalent in 78 s). The sign-off's mutant run replaces a mutant that a proof shows to change no output; the ECO's mutant result is in run record R20. No ATPG is run, so the redundant faults are noted in the integration datasheet only.
     - ECO sign-off, mutants; run record R20
   * - R16-7
     - low
     - "No tie cell gains a load" and "no output is left without a load" are false for revision bit 0.
     - Accepted. The section now says that the bit's tie-high cell gains the buffer's input and its tie-low cell is left without a load, as every unused revision tie already is.
     - spare check (revision bits)
   * - R16-8 to R16-12
     - none
     - The logic argument, the cut nets and the net count of 43, hold at the fast corner, scan and clock gates, and the checks named were worked through and found sound.
     - None needed.
     - equivalence; frozen table; mask check; bench
