Run records
===========

Each run that decided something has a record in this folder, failed runs
included. Slack figures are at the slow corner (SS, 0.63 V, 100 C) in mode
``func`` with 5% OCV and 30 ps setup uncertainty, from estimated placement
parasitics unless a record says otherwise. Figures that depend on the SRAM
macro's timing rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - 3ec48e5
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 118,901 cells flat, 20,000 um2
   * - 02 first placement
     - 92fe730 (solver and corrector as they stood before a878742)
     - placement
     - -97.7
     - -2,517
     - -15.2 (ideal clocks)
     - not routed
     - not routed
     - 127,588 cells, 311.04 x 155.52 um die, 48.5%
   * - 03 placement
     - a878742
     - placement, chains stitched
     - -9.4
     - -46.6
     - -11.5 (ideal clocks)
     - not routed
     - not routed
     - 122,699 cells, 311.04 x 155.52 um die, 47.6%
   * - 04 clean rebuild (CI)
     - fb05a3e
     - placement, checks, ``--early``
     - -9.4
     - -46.6
     - not measured
     - not routed
     - not routed
     - same as run 03
   * - 05 clock tree and global route trial
     - a878742
     - global route
     - -12.6 (before the second slew repair)
     - -21.4
     - +12.0
     - 0
     - not routed
     - 7,501 hold cells, 3.9% of cell area
   * - 06 detailed route and final trial
     - a878742
     - GDS (trial, outside make)
     - -31.4 (extracted)
     - -58.5
     - +0.3
     - 0
     - 0
     - 50% routed
   * - 07 first full pass
     - 4596703
     - GDS, full sign-off in both modes
     - +7.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 133,723 cells, 50.49% routed, 8,059 hold buffers (4.19%)
   * - 08 slew margin at global route
     - 4596703
     - GDS, full sign-off in both modes, recorded
     - +5.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 134,279 cells, 50.58% routed, 7,935 hold buffers (4.11%)
   * - 09 balanced clock tree
     - c079ee0 (burst_ctrl fix), flow of 033ca38
     - GDS, sign-off cut off by a machine change
     - -3.3 (final stage)
     - -10.9
     - +1.7 (final stage)
     - 0
     - 0
     - 7,817 hold buffers (4.0%)
   * - 10 clean sign-off run
     - c079ee0, flow of efb8c4d
     - GDS, full sign-off in both modes, recorded
     - +2.9 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0 (4 nets unrouted)
     - 135,008 cells, 50.84% routed, 7,817 hold buffers (4.0%)
   * - 11 post-route ECO fix
     - c079ee0, flow of d705d11
     - GDS, sign-off not finished
     - -0.5 (post-route ECO)
     - not read
     - +1.7 (post-route ECO)
     - 0
     - 0, every net routed
     - as run 10, 11 cells added and 24 resized by the ECO
   * - 12 second post-route ECO round, both revisions
     - c079ee0, flow of 6d40955
     - base: GDS, full sign-off passed, recorded; ECO revision: two ECO
       rounds, sign-off stopped
     - +3.0 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0, every net routed
     - 135,008 cells, 50.84% routed, 7,817 hold buffers (4.2% of cell area)
   * - 13 clean rebuild, both revisions
     - c079ee0, flow of 61e64cd
     - both revisions: GDS, full sign-off passed, recorded
     - base +3.9, ECO +2.2 (sign-off)
     - 0
     - base +1.8, ECO +3.1 with 10 ps uncertainty (sign-off)
     - 0
     - 0, every net routed
     - base 135,043 cells, 50.85% routed; ECO 135,767 cells, 50.97%
       routed; hold buffers 4.21% of cell area in both
   * - 14 release 1.0 rebuilt for its power breakdown
     - c079ee0, flow of 51d11b3
     - first post-route ECO round; second round stopped (RSZ-0074); final
       stage by hand for power only
     - -8.3 (first ECO round, extracted)
     - not read
     - +1.7 (first ECO round)
     - 0
     - 0
     - 134.36 mW on the workload (estimate), 88.2 mW of it the SRAMs'
       clock pins
   * - 15 trial of the gated SRAM clocks
     - 70fff21
     - base revision, final stage; power sign-off only
     - +3.6 (final stage, extracted)
     - 0
     - +1.7 (final stage)
     - 0
     - 0
     - 137,880 cells, 9,480 hold buffers (4.7%); 51.49 mW on the workload
       (estimate)
   * - 16 release 1.1's RTL, base revision
     - b592ef7
     - first post-route ECO round; final stage by hand for power and
       clocks
     - -12.7 (first ECO round, extracted)
     - not read
     - +4.6 (first ECO round)
     - 0
     - 0
     - 8,935 hold buffers (4.5%); ``core_clk`` skew 53.2 ps at SS (own
       limit 50); 48.32 mW on the workload (estimate)
   * - 17 first clean build of release 1.1
     - a32ad4d, sign-off parts at c8209ae
     - both revisions: GDS, full sign-off; base failed on clock slew at TT,
       ECO revision on ``frozen`` and clock slew
     - base +2.0, ECO +2.1 (flow, extracted)
     - 0
     - base +3.0, ECO +3.0 (flow, extracted)
     - 0
     - 0, every net routed
     - base 48.53 mW on the workload (estimate), ``core_clk`` skew 40.7 ps
       at SS; ECO revision 1,046 added and 277 resized (0.91%)
   * - 18 release 1.1, both revisions rebuilt
     - 8c7f3d6
     - both revisions: GDS, full sign-off recorded; base ``SIGNOFF PASS``,
       ECO revision ``SIGNOFF PASS`` (own clock skew 53.8 ps at SS, over the 50 ps aim, so ``make signoff`` failed); both ``SIGNOFF PASS`` with ``--release`` at a1a2b9d
     - base +2.3, ECO +0.2 (sign-off)
     - 0
     - base +3.0, ECO +3.0 (sign-off)
     - 0
     - 0, every net routed
     - base 48.53 mW on the workload (estimate), ``core_clk`` skew 48.8 ps
       at SS, clock slew 51.0 ps at TT; ECO revision 1,444 added or
       resized (0.99%), 72 moved (0.05%)
   * - 19 clock trim trial, from run 18's routed base
     - a1a2b9d with bb746cf and 8f18f2f
     - base: post-route rounds and final stage, own checks; ECO revision:
       loop rounds, not met
     - base +2.2 (extracted); ECO -5.9 after its fourth loop round
       (extracted), stopped
     - not measured
     - base +3.1 at FF, ECO +3.0 at FF (extracted)
     - 0
     - 0 markers after each round's detailed route
     - base ``core_clk`` skew 43.4 ps at SS and 32.6 at FF (own check, run
       18: 48.8 and 34.1); ECO revision 42.5 ps at SS on ``5_4_eco``
   * - 20 ``make signoff SIGNOFF_ARGS=--record`` from an empty build
       folder, stopped in its sign-off parts by the session's length
     - d332d6d
     - both revisions: layouts, final stages; ECO revision's own checks
       and ECO bounds
     - base +6.4, ECO +9.3 (extracted)
     - not measured
     - base +2.9 at FF, ECO +3.0 at FF (extracted)
     - 0
     - 0 markers after the last round's detailed route of each revision
     - ``core_clk`` skew 40.7 ps at SS and 31.2 at FF (base), 41.0 and
       27.7 (ECO revision), own check
   * - 21 ``make signoff SIGNOFF_ARGS=--record`` from an empty build
       folder, stopped by the session's length after the base's final
       stage
     - 4591e17
     - base revision: layout, post-route loop met, final stage; ECO
       revision and both sign-offs not run
     - base +8.8 (extracted)
     - not measured
     - base +1.6 at FF (extracted)
     - 0
     - 0 markers after the last round's detailed route
     - 115,787 cells in synthesis, 52.25% routed; ``core_clk`` skew
       63.2 ps at SS (own check, over the own 50 ps) and 46.6 at FF
   * - 22 the base from its first post-route round in run 21's build
       folder, with the clock trim counting each delay buffer at its
       Liberty delay; stopped by hand in the loop's first round
     - 4591e17 (flow ebb66f0)
     - base revision: first post-route round routed, loop's first round
       read
     - base -2.4 after the first round (extracted)
     - not measured
     - base -13.5 at FF after the first round (extracted)
     - 0
     - 0 markers after the first round's detailed route
     - the trim's late step and its 3 ps margin would have left the
       routed skew at about 51 ps; mended in 072a381
   * - 23 the base from its first post-route round in run 21's build
       folder, with the trim's late-step band and margin mended; stopped
       by hand after the base's final stage
     - 4591e17 (flow 072a381)
     - base revision: post-route loop met, final stage; ECO revision and
       both sign-offs not run
     - base +3.6 (extracted)
     - not measured
     - base +3.0 at FF (extracted)
     - 0
     - 0 markers after the last round's detailed route
     - 52.21% routed; ``core_clk`` skew 53.6 ps at SS (own check, over the
       own 50 ps) and 34.3 at FF
   * - 24 the base from its first post-route round in run 21's build
       folder, with the trim's second early pass; base sign-off, ECO
       revision stopped by hand after its first round
     - 4591e17 (flow 2b52df8)
     - base revision: ``SIGNOFF PASS``; ECO revision: first round only
     - base +5.0 (sign-off)
     - 0 (sign-off)
     - base +1.6 at FF (sign-off)
     - 0
     - 0 (sign-off ``drc``, ``lvs``)
     - 52.22% routed; ``core_clk`` skew 46.6 ps at SS and 34.6 at FF (own
       check)
   * - 25 the ECO revision's second round on run 24's base, stopped in
       its loop with the base's tree over the ECO's 90 ps; the base rebuilt
       from its first post-route round with the slew repair's split
     - 4591e17 (flow 3ec2cf9)
     - base revision: post-route loop met, final stage; sign-off and ECO
       revision not run
     - base +2.8 (extracted)
     - not measured
     - base +2.9 at FF (extracted)
     - 0
     - 0 markers after the last round's detailed route
     - 52.13% routed; ``core_clk`` skew 41.2 ps at SS and 33.1 at FF (own
       check); no clock pin over 90 ps
   * - 26 clean rebuild on a new machine; the base signed off
     - 4591e17 (flow 3ec2cf9)
     - base revision: full sign-off, recorded; ECO revision: two rounds and
       a loop round, loop not finished
     - base +7.38 (sign-off)
     - 0
     - base +2.58 (sign-off)
     - 0
     - base 0, 0 of 140,766 nets open
     - 52.29% routed, 4.93% hold buffers; ``core_clk`` skew 42.2 ps at SS
       and 30.6 at FF (own check); no clock pin over 90 ps
   * - 27 clean rebuild on another machine kind; output ports over the
       ECO's slew limit buffered at their pins; both revisions signed off
     - 4591e17 (flow de41f57)
     - both revisions: full sign-off at a3f19c2, recorded, with own checks,
       scan shift simulations and hand-off views; the ECO revision met
       after its loop's first round
     - base +3.64, ECO revision +8.59 (sign-off)
     - 0
     - base +2.74, ECO revision +2.49 at FF (sign-off)
     - 0
     - 0; 0 of 140,052 and 141,591 nets open
     - base 52.13%, ECO revision 52.41% routed; ECO 1.21% added or
       resized, 0.04% moved (own checks)
