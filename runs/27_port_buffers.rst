Run 27: output ports buffered at their pins; both revisions signed off
======================================================================

``make signoff`` at d35d0aa stopped in the ECO revision's post-route loop,
as it did in run 26::

    eco-loop: 5_5_eco_round2 changed nothing and misses 3 pins over the slew limit at SS; worst setup path from u_lane0.cfg_enable_reg to u_lane0.pay_data[12]_reg, slack 7.1 ps, see build/flow_eco/reports
    eco-loop: FAIL

The three pins are lane 2's outputs ``out2_sob``, ``out2_status[1]`` and
``out2_eob``, at 93.1 to 95.5 ps against the ECO revision's 90 ps at SS in
run 26. Every round's ``repair_design`` left them as they were.

Cause
-----

The placed database of the same inputs (``4_place.odb`` of this run) shows
why. The flops of lane 2's ``sob``, ``eob``, ``eoc`` and ``status[1]``
outputs and their port buffers sit about 46 um east of their pins on the
north edge, while the data outputs' flops sit under their pins::

    == out2_sob net out2_sob pin at 215.76 155.28
       place21640 BUFx3_ASAP7_75t_L Y at 261.63 152.55 driver
    == out2_data[5] net out2_data[5] pin at 194.448 155.28
       output1136 BUFx2_ASAP7_75t_L Y at 194.454 152.82 driver

Each such driver carries the port's 10 fF load over the whole wire. In the
base revision this gives 109.6 ps on ``out2_eob`` (run 26, under the base's
120 ps). In the ECO revision ``repair_design`` resizes the driver, and then
judges the net on its Steiner estimate, which stays under its target, so it
inserts no repeater and the routed net stays over 90 ps.

Fix
---

Each post-route round (``flow/eco.tcl``, de41f57) now reads its start slew
reports at SS and FF and, for every output port over the limit, inserts a
BUFx4f after the port's driver, placed on the core's edge beside the pin.
The long wire then drives only the new buffer's input, and the buffer drives
the 10 fF load over a wire of about a micron. On the placed database a
BUFx4f at ``out2_sob``'s pin drove the port in 37.8 ps at SS. A start report
with a VIOLATED line broken in two stopped the step with FLW-0045, and on the
placed database with a 45 ps limit it buffered 622 ports, which legalized
with no placement failure. The base's rounds use the same step at 120 ps.

Base revision
-------------

Run 27 rebuilt de41f57 from an empty build folder on a machine of another
kind than run 26's (an Intel Xeon at 2.6 GHz, 15 cores, 47 GB), so its
layout is not run 26's. ``make build/flow/6_final.odb`` started at 08:12 and
ended at 11:49.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Global placement, placement
     - 1,073, 163
     - 
   * - Clock tree
     - 1,519
     - 
   * - Global route, detailed route
     - 1,304, 1,552
     - no overflow
   * - First post-route round
     - 2,302
     - no output port over 120 ps, so none buffered; a second detailed
       route after DRT-1231
   * - Loop rounds 1 and 2
     - 2,630, 1,135
     - met after round 2
   * - Final
     - 186
     - setup +3.6 ps at SS, hold +2.7 ps at FF (the flow's extraction)

``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                 -8.4     -11.1       2.9        0/0     135        8      6      1385        0       2      10.5
    2     5_4_eco_round1           1.5      -5.7       1.8        0/0     608        0      0      1906       30       2       2.6
    3     5_4_eco_round2           3.6       2.7      10.0        0/0     122        1      0       626        0     3.1       4.4
    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

The project's own checks on the final database passed (``make own-final``,
beside the ECO revision's first round): four-state simulation, outline,
utilization 52.13%, pin sides, columns and order, SLVT 0.45% of cells, hold
buffers 4.81% of cell area, and ``core_clk`` skew 41.1 ps at SS and 33.1 ps
at FF against 50 ps. The scan shift simulation of the routed netlist passed
on all 16 chains.

At 11:51 a ``make own-final`` call with a thread count on its command line
changed the floorplan stage's settings hash and ran the floorplan stage
again before it was stopped, and ``2_floorplan.odb`` was then rebuilt at the
flow's twelve threads. A further floorplan run from the same netlist gave a
byte-identical database, so the later stages still match their inputs, and
``3_pdn.odb`` was not rebuilt.

.. image:: 27_base_final.png
   :width: 640

ECO revision
------------

The ECO revision's layout started at 11:50 from the base's final database.
Its first round started at setup +3.6 ps at SS, hold -2.3 ps at FF and 269
pins over 90 ps at SS, and buffered 13 output ports::

    eco: out2_eob is over the slew limit at SS, buffered at 214.284 152.36
    eco: out2_eoc is over the slew limit at SS, buffered at 215.004 152.36
    eco: out2_sob is over the slew limit at SS, buffered at 215.772 152.36
    eco: out2_status[1] is over the slew limit at SS, buffered at 217.212 152.36
    eco: out3_data[12] is over the slew limit at SS, buffered at 260.94 152.36
    eco: 13 output ports buffered

The other nine are ``out3_data[7]``, ``[10]``, ``[11]``, ``[13]``, ``[14]``
and ``[16]`` to ``[18]``. After repair the round had added 1,226 instances
and resized 203, and its detailed route stopped with DRT-1231 and ran a
second time (3,022 s for the round). The round ended at setup -1.1 ps at SS,
hold +0.5 ps at FF and 18 pins over 90 ps at SS, none of them a port, and
the next round buffered no port. On the round's extraction the buffered
pins read::

    out2_sob         rise 37.6 fall 30.4 ps
    out2_status[1]   rise 37.4 fall 30.3 ps
    out2_eob         rise 37.3 fall 30.1 ps
    out2_eoc         rise 37.4 fall 30.1 ps
    out3_data[12]    rise 36.2 fall 28.8 ps

``out2_sob``'s path now runs through the old driver and the new buffer::

    10.0   47.9   35.1  588.0 ^ place21640/Y (BUFx3_ASAP7_75t_L)
    10.3   37.4   46.7  634.7 ^ port_buffer42748/Y (BUFx4f_ASAP7_75t_L)
           37.6    1.7  636.4 ^ out2_sob (out)

with 403.5 ps of setup slack to the port's budget.

.. list-table:: Lane 2's three pins at SS
   :header-rows: 1

   * - Pin
     - Run 26, every ECO round
     - Run 27, after the first round
   * - ``out2_sob``
     - 95.5 ps
     - 37.6 ps
   * - ``out2_status[1]``
     - 94.8 ps
     - 37.4 ps
   * - ``out2_eob``
     - 93.1 ps
     - 37.3 ps

The second round (``5_4_eco``, 2,585 s to its detailed route's end, again
routed twice after DRT-1231) buffered no port and ended at setup +6.5 ps
at SS, hold +1.2 ps at FF and +7.6 ps at SS, with 15 pins over 90 ps at
SS, all on data nets (the worst ``_131015_/B`` at 94.5 ps), and 61 router
markers.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup SS (ps)
     - Hold FF (ps)
     - Pins over 90 ps, SS
     - Added, resized, moved
     - Markers
   * - Start (base final)
     - +3.6
     - -2.3
     - 269, 13 of them output ports
     - 
     - 
   * - ``5_3_eco``
     - -1.1
     - +0.5
     - 18, no port
     - 1,226, 203, 48
     - 448
   * - ``5_4_eco``
     - +6.5
     - +1.2
     - 15, no port
     - 216, 25, 8
     - 61

   * - ``5_5_eco_round1``
     - +8.6
     - +2.5
     - 0
     - 97, 4, 3
     - 0

The loop's first round (``5_5_eco_round1``) first ran at 13:31 and was
ended by the stop of that session. The run went on in the next session, on
a machine of the same kind, with the build folder as it was left. The
checkout was then a3f19c2, which differs from de41f57's flow only in the
testbench notes and the README, neither of them an input to a stage. Every
stage's content stamp up to the loop was unchanged, so ``make
build/flow_eco/6_final.odb`` began again at the loop's first round
(14:58). That round's ``repair_design`` found 60 slew violations with its
10 ps margin, inserted 83 buffers in 56 nets and resized 4 instances, and
the round (1,240 s) ended met::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                 -1.1       0.5      10.1       18/0    1226      203     48      9154      448       2       2.7
    2     5_4_eco                  6.5       1.2       7.6       15/0     216       25      8      1893       61       2       3.2
    3     5_5_eco_round1           8.6       2.5       7.6        0/0      97        4      3       880        0       2       6.5
    met after 5_5_eco_round1, 5_5_eco.odb is 5_5_eco_round1.odb

The final stage took 215 s.

.. image:: 27_eco_final.png
   :width: 640

Sign-off
--------

In that session ``make signoff-base SIGNOFF_ARGS=--record`` ran on the
base's final database (its sign-off command 3,171 s, on five cores beside
the ECO loop), and ``make signoff-eco SIGNOFF_ARGS=--record`` on the ECO
revision's once its final stage had ended. Both parts passed every step::

    [base] SIGNOFF PASS bettong_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    [eco]  SIGNOFF PASS bettong_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup slack, SS
     - +3.64 ps (``u_lane0.cfg_enable_reg`` to
       ``u_lane0.pay_data[7]_reg/D``)
     - +8.59 ps (``core_rst_reg`` to ``u_desc.g_lane[3].entry[157]_reg/D``)
   * - Hold slack, FF
     - +2.74 ps (``u_lane1.u_slots.slots_full_reg`` to
       ``u_lane1.ev_dropped_reg/SI``), 5 ps uncertainty
     - +2.49 ps (``u_lane2.u_corrector.hold_ring[12][4]_reg`` to
       ``g_evaluate[0].lambda_term[36]_reg/D``), 10 ps uncertainty
   * - Worst transition, SS
     - 109.6 ps on the output ``out2_eob``, limit 120 ps
     - 88.3 ps on ``_114069_/A1``, limit 90 ps
   * - Clock slew, TT
     - 51.0 ps, limit 60 ps
     - 51.3 ps, limit 60 ps
   * - Port-register skew, ``core_clk``
     - 15.3 ps at SS, 12.7 at TT, 12.3 at FF, limit 50 ps
     - 14.9 ps at SS, 11.8 at TT, 10.7 at FF
   * - IR drop, static (estimate)
     - VDD 0.33%, VSS 0.33%
     - VDD 0.33%, VSS 0.33%
   * - Power, sustained workload (estimate)
     - 48.91 mW at TT
     - 48.98 mW at TT
   * - DRC, LVS
     - 0 violations, 0 of 140,052 nets open
     - 0 violations, 0 of 141,591 nets open
   * - Frozen pins, pin order, outline, logic, clock tree
     - 
     - 0 changes each (``frozen``)
   * - Instances added or resized, moved (own check against the base)
     - 
     - 1,539 added and 231 resized, 1,770 in all (1.21% of 146,472), 59
       moved (0.04%), 16 SRAMs in place
   * - ``core_clk`` skew, insertion mean (own check)
     - 41.1 ps at SS, 33.1 at FF; 447.2 ps at SS, 261.2 at FF
     - 41.7 ps at SS, 34.0 at FF; 447.0 ps at SS, 261.0 at FF
   * - Utilization, hold buffers, SLVT (own checks)
     - 52.13%, 4.81%, 0.45%
     - 52.41%, 5.01%, 0.46%

In both revisions equivalence against the synthesised netlist proved every
register (19,417 next states, 611 outputs, 2,304 macro inputs). Against the
RTL, 19,442 of 19,538 next states were proved, and the 96 left (bits of the
delimiter search's hit registers) showed no difference in 64 random runs of
20,000 cycles. The ECO revision's sign-off reads the base's synthesised
netlist and freezes against the base's final database. The rows of
``runs/signoff.csv`` for both revisions are this run's.

Each part's other steps passed: the four-state simulation, the own checks
on the final database, the scan shift simulation of the routed netlist on
all 16 chains (1,826 shift cycles), and the hand-off views with every
read-back. The ECO revision's part also ran its own targets against the
base and the base's margins under the ECO constraints: at FF 147 endpoints
of the base miss the ECO revision's 10 ps hold uncertainty (the worst
``u_lane1.ev_dropped_reg/SI`` at -2.3 ps), and 269 pins are over 90 ps at
SS, all of which the ECO revision mends.

Then ``make signoff SIGNOFF_ARGS=--record`` ran once more in the same
folder, at a3f19c2. It rebuilt no stage, ran the two sign-off parts side by
side in about 1 h 30 min, and ended with ``signoff: both revisions passed``,
with the same two verdicts and the same rows of ``runs/signoff.csv``.
