Run 10: clean sign-off run, four nets left unrouted by the post-route ECO
=========================================================================

Run 10 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
efb8c4d into an empty build folder, the first run with the post-route ECO
stage between detailed route and the final stage. While it ran, the checkout
was moved forward to d93656e (the ECO revision's make rules, sign-off
configuration and own check). None of those commits changed an input of a
base stage, and no stage reran because of them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Floorplan, power grid
     - 24, 190
     - 
   * - Global placement
     - 1,846
     - 
   * - Placement
     - 313
     - 
   * - Clock tree
     - 1,249
     - ``core_clk`` 402.7 to 441.2 ps at SS (38.5 ps), 241.5 to 273.0 ps
       at FF (31.4 ps), 462 delay buffers, 7,817 hold buffers (4.0% of cell
       area)
   * - Global route
     - 1,889
     - no overflow, setup WNS 0.0 ps at SS, hold WNS +12.0 ps at FF
   * - Detailed route
     - 3,318
     - 0 DRC markers, 820,610 um of wire, 1,245,044 vias
   * - Post-route ECO
     - 2,898
     - see below
   * - Final
     - 314
     - setup WNS +2.9 ps at SS, hold WNS +1.7 ps at FF

The stages up to detailed route gave the same figures as run 09, so the
flow repeats exactly at 8 threads.

The post-route ECO read the final extraction and repaired the last misses:

::

                                              start          end
    setup WNS at SS (ps)                       -2.9          2.9
    hold WNS at FF (ps)                         1.7          1.7
    pins over slew limit at SS                    2            0
    instances added                              11        0.01%
    instances resized                            24        0.02%
    instances moved                               0        0.00%
    nets rerouted                                84
    detailed route DRC markers                    0

Sign-off
--------

The sign-off run took 102 minutes, with an ECO run and then run 11 sharing
the machine. It ended ``SIGNOFF FAIL`` with 21 checks passed. Setup slack is
+2.9 ps at SS and hold slack +1.6 ps at FF, over both modes and all three
corners::

    PASS  slack        42 of 42 items passed, 2390 s
    FAIL  lvs          6 of 7 items passed, 1621 s
            fail opens: 4 of 135968 nets open: net42653 (wire42654/Y on M1 at
            217.279 49.914 um does not reach place22451/A), ...
    FAIL  parasitics   0 of 3 items passed, 2381 s
            fail SS: 4 of 135966 loaded nets have no or partial parasitics
            (unrouted or open?): net42645, net42649, net42653, net42654
    FAIL  electrical   13 of 14 items passed, 2381 s
            fail pending/slew/*: nothing fails under the pending row
    FAIL  clocks       34 of 35 items passed, 4486 s
            fail pending/port_skew/*: nothing fails under the pending row
    FAIL  ir           2 of 3 items passed, 4760 s
            fail pending/drop/VSS: nothing fails under the pending row
    FAIL  routing      4 of 5 items passed, 6118 s
            fail opens: 4 of 135966 signal nets open: net42653, ...

The transition limit (106.8 ps worst at SS), the port-register skew
(23.7 ps worst) and the static drop (VDD 1.08%, VSS 1.10%), which run 08
missed, now pass, so their pending rows were removed. Power is 134.4 mW, of
which the SRAMs draw 96.2 mW (an estimate on their typical-only view). ``rtl`` proved every
register, with 97 of 60,879 compare points resting on random runs. Every
other check that had reported by then passed: size, design, structure, bench
(19 of 19), coverage, equiv, crossings, mutants, placement, gatesim, drc,
grid, macros, corners, power, exceptions, constrained and sdc.

Worst paths
-----------

Setup, mode ``func`` at SS, slack +2.9 ps: from the delimiter pattern
register ``cfg_pattern[19]_reg`` through the lane 0 correlator's XOR tree to
``u_lane0.u_search.first_hits[0]_reg``. The launch clock passes the
configuration unit's clock gate and arrives at 460.3 ps.

Hold, mode ``func`` at FF, slack +1.6 ps: from ``scan_in[13]`` through one
hold buffer to the first flop of chain 13, ``u_lane1.u_fifo.entries[5][11]_reg``
(SI), on ``rx1_clk``. The scan ports have a zero minimum input delay.

Diagnosis
---------

The four open nets are the nets of the slew buffers (``wire*``) that
``repair_design`` added in the post-route ECO. None of them has a wire or a
route guide in the final database. The stage started the incremental global
route (``global_route -start_incremental``) only after the repairs, and the
global router routes only the nets that change while it tracks changes, so
the nets that the repairs created were never given guides. The detailed
router skips a net without guides and reports no marker for it, which is why
the stage's 0 DRC markers did not show the fault.

Fix
---

The stage now starts the incremental global route before the repairs, as
the sequence of an ECO round requires, and stops with an error when a signal
net has no wire after the detailed route (d705d11). The same test of every
net for a wire, run on this run's final database, lists exactly the four
nets above. Run 11 resumes from this run's routed database with that fix.

The ECO revision was started from this run's final database in parallel
with the sign-off run. It found 271 pins over the 90 ps limit at SS and 15 at
FF and a hold WNS of -3.3 ps at FF, and after its repairs 639 instances were
added and 214 resized (0.45% and 0.15% of the base's instances) with 1,837
nets to reroute. It carried the same fault, so it was stopped in its
detailed route.

Layout
------

.. image:: 10_clean_signoff.png
   :width: 800

Cells coloured by unit, with the lane SRAM pairs in their four columns.

.. image:: 10_clean_signoff_congestion.png
   :width: 800

Estimated routing congestion (RUDY) of the final wiring. The router's own
congestion map does not outlive its session. Global route had no overflow.

Own checks
----------

The project's own checks passed on the final database: outline 2.000:1,
utilization 50.84% routed, pin sides and order, SLVT 0.34% of cells, hold
buffers 4.20% of cell area, the pin order document, and the clock trees
(``core_clk`` 44.4 ps at SS and 41.4 ps at FF over 17,617 clock pins, the
rx clocks 11.5 ps at most). The four-state simulation of ``6_final.v``
passed. The scan shift simulation of the routed netlist passed on all 16
chains (1,464 to 1,465 flops on ``core_clk``, 266 on each rx clock) in
767 s.

What was not checked
--------------------

The hand-off views of this database were still being written when the
session ended, so none of them was read back.
