Run 21: ``make signoff SIGNOFF_ARGS=--record`` at 4591e17, the lane front-end mends
====================================================================================

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
(a link to a new folder under ``/var/cache``) in a scratch checkout of
4591e17, started at 15:28. 4591e17 adds three mends of the lane front end
to d332d6d (run 20): ``hdr_check`` is reset by the core reset alone and takes
the header word only when ``slot_buffer`` takes payload, ``burst_ctrl``
registers TOLERANCE with the window offset, and ``delim_search`` holds
DELIMITER and THRESHOLD for both halves of a word's search. Every flow file
is that of d332d6d. Before the run, the unit benches and the locked
testbench's 19 runs passed on the new RTL.

The run did not finish in the session. This machine (Xeon at 2.0 GHz) took
far longer than run 20's for every stage, and the first post-route round
needed a second detailed route after DRT-1231, as in run 20's loop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 600
     - 115,787 cells (run 20: 115,130)
   * - Floorplan, power grid
     - 27, 200
     - 311.04 x 155.52 um, held by the floorplan script
   * - Global placement, placement
     - 1,863, 306
     - 48.4% of the core at placement, SLVT 0.0%
   * - Clock tree
     - 2,701
     - setup +1.0 ps at SS after repair, 4,498 hold buffers with
       -25.6 ps left at FF (RSZ-0064)
   * - Global route
     - 1,596
     - no overflow, setup 0.0 ps at SS, hold +12.0 ps at FF, as in run 20
   * - Detailed route
     - 2,627
     - setup +8.1 ps at SS, hold +1.5 ps at FF (extracted)
   * - Base, first post-route round (clock slew repair and trim)
     - 3,872
     - see the table of rounds; a second detailed route after DRT-1231
       (``u_lane1.u_syndrome.accumulator[0][0]_reg/SE``)
   * - Base, loop round 1
     - 2,262
     - see the table of rounds
   * - Base, loop round 2, final
     - 2,069, 330
     - met: setup +8.8 ps at SS, hold +1.6 ps at FF

The first three stages ran beside the unit benches and the locked
testbench's function checks of the same RTL, which took three to four of
the fifteen cores for about an hour; global placement and the clock tree
took 60% and 48% longer than in run 20. The detailed route, alone on the
machine, took 2,627 s against run 20's 1,403 s.

Base revision
-------------

``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                 -2.0     -22.2      -4.2        7/5     128        8      5      1366        0       2      11.6
    2     5_4_eco_round1           2.9     -29.3      -5.7        0/0    1081        3     15      3182        0       2       7.9
    3     5_4_eco_round2           8.8       1.6       7.6        0/0     212        3      0       969        0     7.0       8.4
    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

The routed base met setup (+8.1 ps) and hold (+1.5 ps) before its first
post-route round. That round's clock slew repair split the loads of ten
SRAM request gates and three tree buffers, and its trim and the loop's
first round put delay buffers ahead of early leaf drivers. After routing,
the hold at FF went from +1.5 to -22.2 and then -29.3 ps, though the first
loop round had repaired it to +3.0 ps on estimated wires with 64 hold
buffers. The worst path of that round is::

    u_lane2.pay_data[16]_reg to u_lane2.u_slots.g_macro[3].u_sram.write_data_q[16]_reg, hold -29.3 ps at FF
    clkbuf_slew_12/Y (BUFx24)          246.4 ps
    clkbuf_trim_731/Y (BUFx4)    67.1  313.6 ps
    u_write_request_gate/GCLK          327.6 ps
    write_data_q[16]_reg/CLK           341.2 ps, against 256.1 ps at the launching register

The trim buffer ``clkbuf_trim_731`` drives the request gate of lane 2's
macro 3 through 6.8 fF of routed wire in 67.1 ps, so that gate's 40
registers are clocked 85 ps after the payload register that feeds them.
The round's estimate did not have this delay (+3.0 ps of hold on estimated
wires). Where the trim buffer stands against the gate was not read in this
session. The loop's second round repairs hold on the routed extraction,
and its result is given above. The flow files stay unchanged until this
run has finished.

The loop's second round repaired with a margin of 7.0 ps (the first
round's 5.0 ps loss plus 2) and met: +8.4 ps estimated, +8.8 ps routed,
hold +1.6 ps at FF, with 212 instances added and no DRC marker.

The project's own checks on the base's final database (``make own-final
OWN_NETLIST=build/flow/6_final.v``, run after the stop) failed on one
item, the ``core_clk`` skew at SS::

    clock_skew: core_clk slow    18345     440.6     456.9     503.8      63.2    50.0
    FAIL skew/core_clk/slow: skew 63.2 ps, limit 50.0 ps, 0 of 18345 clock pins unreached
    clock_skew: core_clk fast    18345     255.2     266.9     301.8      46.6    50.0
    clock_skew:     earliest u_lane1.u_syndrome.tail_data[189]_reg/CLK, latest u_lane2.u_slots.g_macro[3].u_sram.write_data_q[7]_reg/CLK

The latest sinks are the registers behind lane 2 macro 3's request gate,
the branch that ``clkbuf_trim_731`` drives late (see above). The hold
buffers of the loop's second round mended the hold misses on that branch
but not its arrival, so the skew is 63.2 ps at SS against the project's
own 50 ps (run 20: 40.7 ps) and 46.6 ps at FF. Every other own check
passed: the four-state simulation (500 cycles), outline and utilization
(52.25% routed), SLVT share 0.45%, hold buffers 4.82% of cell area, pin
sides and pin order, and the rx clocks' skew. The mend belongs to the
clock trim, whose buffer on that branch must not add a delay that it did
not estimate; it changes ``flow/clock_trim.tcl`` and reruns the base from
its first post-route round, the layout before it being unchanged.

.. image:: 21_base_final.png
   :width: 640

Where the run stopped
---------------------

The make was stopped at 20:36, one minute into the ECO revision's first
round, so that its last stage could be recorded before the session's end.
The base's final database (``6_final.odb``, with its DEF, netlist, SPEF and
GDS) is complete. Neither revision's sign-off command has run, nor the ECO
revision's rounds, own checks, hand-off views or scan shift simulation,
nor the base's scan shift simulation and hand-off views.
The same command, ``make signoff SIGNOFF_ARGS=--record``, in the same
checkout and build folder carries on with the ECO revision's first round:
every base stage's stamp is unchanged. Because the base misses the own skew
aim, the clock trim is to be mended first, and the base then reruns from
its first post-route round. Nothing of the run is in ``runs/signoff.csv``
yet.
