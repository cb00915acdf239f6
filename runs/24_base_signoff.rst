Run 24: the base from its first post-route round at 2b52df8, signed off
=======================================================================

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` in run 21's checkout and
build folder, moved to 2b52df8, started at 05:27. 2b52df8 changes only the
clock trim (``flow/clock_trim.tcl``) against run 23's 072a381, so every
stage up to the detailed route kept its stamp and its database (run 21's),
and the run began with the base revision's first post-route round. The
make was stopped by hand at 09:28, once the ECO revision's first round had
ended, so that the base's sign-off part could run before the session's
end. The ECO revision's two sign-off rounds and its loop take about two
hours here, and the sign-off commands take their turns after them, so the
full make would have ended after the session. The base's part was then
run by its own commands, in the same folder, with the sign-off command and
the project's own checks side by side.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Base, first post-route round (clock slew repair and trim)
     - 4,423
     - a second detailed route after DRT-1231, as in runs 21 to 23
   * - Base, loop rounds 1 and 2
     - 2,439, 2,291
     - met after round 2: setup +5.0 ps at SS, hold +1.6 ps at FF
   * - Base, final
     - 353
     - 
   * - ECO revision, first round
     - 4,900
     - a second detailed route after DRT-1231 on ``u_lane3.u_syndrome.
       accumulator[1][6]_reg/SI``; setup +7.4 ps at SS, hold +0.1 ps at
       FF, 24 pins over the ECO's slew limit at SS
   * - Base, sign-off command
     - 4,636
     - ``SIGNOFF PASS``, 28 checks passed

Base revision
-------------

``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                 -1.5     -13.7      -2.8        9/6     112        8      5      1334        0       2      10.2
    2     5_4_eco_round1           3.1      -9.2       2.0        0/0    1002        3      2      3084        0       2       4.7
    3     5_4_eco_round2           5.0       1.6       7.9        0/0     155        1      0       758        0     3.6       5.8
    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

The loop's first round read the routed tree from 421.6 to 480.0 ps at SS
(the own skew check on ``5_3_eco.odb`` gave 58.5 ps). Its early step put
728 delay buffers in on its first pass and 36 on its second. The second
pass gave buffers to lane 0's delimiter search groups on the net that the
first pass had lightened (``clkbuf_4_8_0``, ``4_9_0`` and ``4_10_0_u_lane0.
u_search.search_clk``, read at 415 to 417 ps), which is the case that run
23 missed. The own skew check on that round's database gave 46.6 ps at SS,
and the final database gave the same::

    clock_skew: core_clk slow    18345     433.6     455.3     480.2      46.6    50.0
    clock_skew:     earliest u_desc.g_lane[0].entry_new[9]_reg/CLK, latest u_lane1.u_corrector.entry_position[153]_reg/CLK
    PASS skew/core_clk/slow: skew 46.6 ps, limit 50.0 ps, 0 of 18345 clock pins unreached
    clock_skew: core_clk fast    18345     251.1     265.9     285.7      34.6    50.0

The sign-off command on the final database::

    PASS  slack        42 of 42 items passed, 1913 s
    PASS  ir           2 of 2 items passed, 2104 s
    PASS  routing      5 of 5 items passed, 4636 s
    SIGNOFF PASS bettong_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (flow, extracted, or own check)
     - Run 24 (sign-off, or own check)
   * - Setup slack, SS
     - +3.6 ps
     - +4.96 ps (``u_desc.g_lane[3].count[0]_reg`` to ``u_lane3.pay_data[14]_reg``)
   * - Hold slack, FF
     - +3.0 ps
     - +1.59 ps (``u_lane0.u_header.transit_data[19]_reg`` to
       ``transit_data[8]_reg/SI``)
   * - Worst transition, SS
     - not measured
     - 110.9 ps on ``clkbuf_leaf_180_core_clk_regs/A``, limit 120 ps
   * - Clock slew, TT
     - not measured
     - 49.3 ps, limit 60 ps
   * - Port-register skew, ``core_clk``
     - not measured
     - 22.1 ps at SS, 17.2 at TT, 14.9 at FF, limit 50 ps
   * - ``core_clk`` skew (own check)
     - 53.6 ps at SS, 34.3 at FF
     - 46.6 ps at SS, 34.6 at FF
   * - IR drop, static (estimate)
     - not measured
     - VDD 0.44%, VSS 0.40%
   * - Power, sustained workload (estimate)
     - not measured
     - 49.23 mW at TT
   * - Utilization, hold buffers, SLVT (own checks)
     - 52.21%, 4.79%, 0.45%
     - 52.22%, 4.79% (9,632 cells), 0.45%

Equivalence against the synthesised netlist proved every register; against
the RTL, 19,442 of 19,538 next states were proved and the 96 left (bits of
the delimiter search's hit registers) showed no difference in 64 random
runs of 20,000 cycles. DRC ran 258 rules and LVS found 0 of 140,460 nets
open. The base's rows of ``runs/signoff.csv`` are this run's. The ECO
revision's rows there are still those of run 18, at an earlier RTL.

The project's own checks on the final database all passed (``make
own-final OWN_NETLIST=build/flow/6_final.v``): four-state simulation (500
cycles, 4 header events, 26 response words), outline and utilization, pin
sides, columns and order, SLVT share, hold buffers and the clock skew
above. The scan shift simulation of the routed netlist passed on all 16
chains (1,826 shift cycles), and ``make handoff final-image`` wrote the
LEF, both SDCs, the slow and fast Liberty views (each in its own session),
the GDS and the pictures.

.. image:: 24_base_final.png
   :width: 640

Not run
-------

The ECO revision stopped after its first round (``build/flow_eco/
5_3_eco.odb``). Its second round, its loop, its final stage and its
sign-off part were not run. The same make in the same checkout and folder
carries on from its second round. Release 1.1 is not declared.
