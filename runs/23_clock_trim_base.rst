Run 23: the base from its first post-route round at 072a381
===========================================================

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` in run 21's checkout and
build folder, moved to 072a381, started at 00:50. 072a381 changes only the
clock trim (``flow/clock_trim.tcl``, ``flow/clock_slew.tcl``) against run
21's 4591e17, so every stage up to the detailed route kept its stamp and
its database (run 21's), and the run began with the base revision's first
post-route round. It was stopped by hand at 03:28, one minute into the ECO
revision's first round, because the base's final database failed the own
skew check (below) and the base is to be built again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Base, first post-route round (clock slew repair and trim)
     - 3,880
     - a second detailed route after DRT-1231 on
       ``u_lane1.u_syndrome.accumulator[0][0]_reg/SE``, as in runs 21 and 22
   * - Base, loop rounds 1 and 2
     - 2,776, 2,178
     - met after round 2: setup +3.6 ps at SS, hold +3.0 ps at FF
   * - Base, final
     - 368
     - 

Base revision
-------------

``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                 -1.9     -13.2      -2.3        7/5     106        8      5      1319        0       2      10.5
    2     5_4_eco_round1           3.9      -6.8       1.9        0/0     961        4      2      3000        0       2       5.3
    3     5_4_eco_round2           3.6       3.0       9.8        0/0     145        0      0       730        0     3.4       3.9
    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

The first round's trim took one buffer out, left the 19 corrector groups
behind the slew repair's new ``clknet_slew_10`` alone, and put 38 delay
buffers in. The loop's first round read the routed tree from 421.5 to
480.0 ps at SS; its late step took nothing out (the two SRAM request gate
groups that run 22 had trimmed now kept their buffers), and its early step
put 720 delay buffers in, 19 drivers staying outside the 38 ps band. The
earliest of those, lane 2 macro 2 and 3's request gates at 437.2 ps with
85 ps of input slew, had no room for a 50.1 ps buffer. That round's hold
at FF was -6.8 ps after routing (run 21: -29.3 ps), and the second round
met with 145 instances added.

The project's own checks on the final database (``make own-final
OWN_NETLIST=build/flow/6_final.v``) failed on one item::

    clock_skew: core_clk slow    18345     426.5     454.5     480.1      53.6    50.0
    FAIL skew/core_clk/slow: skew 53.6 ps, limit 50.0 ps, 0 of 18345 clock pins unreached
    clock_skew: core_clk fast    18345     249.7     265.5     283.9      34.3    50.0

The latest sink (480.1 ps) is where the trim read the tree's latest. The
earliest, ``u_lane0.u_search.first_hits[11]_reg`` at 426.5 ps, lies in a
group of lane 0's delimiter search (``clkbuf_4_14_0_u_lane0.u_search.
search_clk``) that the trim read at 440.1 ps with 57.5 ps of input slew and
refused a 40.1 ps buffer. Its siblings on ``clknet_0_u_lane0.u_search.
search_clk`` got delay buffers, whose inputs load the net less than the
leaf buffers' inputs did: the net's routed slew fell to 33.9 ps and the
group arrived 14 ps earlier. The same skew, 53.6 ps, was measured on the
loop's first-round database with the same check, before the second round
ran. ebb66f0 had made the trim's early step a single pass; 2b52df8 restores
the second pass, which reads such siblings as the first pass left them.
Replayed on this run's first-round input, the second pass read that group
at 423.9 ps and gave it a 31.7 ps buffer, with 43 buffers in all.

Every other own check passed: the four-state simulation (500 cycles, 4
header events, 26 response words), outline and utilization (52.21%
routed), pin sides, columns and order, SLVT share (0.45%), hold buffers
(9,623 cells, 4.79% of cell area) and the rx clocks' skew (at most
12.1 ps at SS).

.. image:: 23_base_final.png
   :width: 640

Not run
-------

The ECO revision, both sign-off commands, the scan shift simulations and
the hand-off views were not run. The base reruns from its first post-route
round at 2b52df8, in the same build folder. Nothing of this run is in
``runs/signoff.csv``.
