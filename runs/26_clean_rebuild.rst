Run 26: the base rebuilt from an empty folder at 7712b0d and signed off
=======================================================================

Run 26 rebuilt the design from an empty build folder (a link to a new folder
under ``/var/cache``) in a scratch checkout of 7712b0d, whose RTL is that of
4591e17 and whose flow is that of 3ec2cf9, the same inputs as run 25's
base. The machine had been replaced since run 25 (now an AMD EPYC of the
same 15 cores and 47 GB), and run 25's build folder was not on it, so every
stage ran again from synthesis. ``make build/flow/6_final.odb`` started at
00:11. Once the base's final stage had ended, the base's sign-off part ran
by its own commands: the sign-off command with ``--record``, and beside it
``make own-final OWN_NETLIST=build/flow/6_final.v``, the scan shift
simulation and ``make handoff final-image``. From 04:06 the ECO revision's
layout (``make build/flow_eco/6_final.odb``) ran beside the sign-off
command, whose last check was then the hour-long routing check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - about 340
     - 115,771 cells in the netlist, as in run 21
   * - Floorplan, power grid
     - 15, 110
     - 311.04 x 155.52 um
   * - Global placement, placement
     - 1,240, 187
     - cells fill 43.3% of the free rows
   * - Clock tree
     - 1,726
     - 923 delay buffers to balance (sinks 425.7 to 471.0 ps at SS), 4,498
       hold buffers, setup +2.9 ps at SS, hold -17.8 ps left at FF
   * - Global route
     - 1,342
     - no overflow; after repair setup +0.3 ps at SS, hold +12.0 ps at FF
   * - Detailed route
     - 1,422
     - 
   * - Base, first post-route round (clock slew repair and trim)
     - 1,301
     - one detailed route, no DRT-1231
   * - Base, loop rounds 1 and 2
     - 3,107, 1,274
     - round 1 routed twice after DRT-1231 (``head_seed[203]_reg/SI``);
       met after round 2
   * - Base, final
     - 251
     - setup +7.4 ps at SS, hold +2.6 ps at FF (extracted)
   * - Base, sign-off command
     - 3,715
     - ``SIGNOFF PASS``, 28 checks passed, beside the own parts and, from
       its 29th minute, beside the ECO revision's first round

Each stage up to the detailed route took 54% (detailed route) to 84%
(global route) of its time in run 21, on the earlier machine.
The flow repeats exactly only on one kind of machine, and this layout is
not run 25's: the clock tree stage gave the same 4,498 hold buffers, but the
global route's repair ended at +0.3 ps of setup where run 21's ended at
0.0 ps, and the post-route rounds below differ from run 25's.

Base revision
-------------

In the first post-route round the clock slew repair split the loads of the
same three drivers as in run 25, each at its largest size::

    clock_slew: clkbuf_slew_8 and clkbuf_slew_9 for the 3 loads of clkbuf_3_3_0_core_clk (BUFx24_ASAP7_75t_L), clkbuf_repeater_4/A 86.1 ps
    clock_slew: clkbuf_slew_10 and clkbuf_slew_11 for the 22 loads of clkbuf_3_3__f_u_desc.g_lane\[1\].g_entry\[0\].entry_clock (BUFx24_ASAP7_75t_L), head_seed\[97\]_reg/CLK 58.9 ps
    clock_slew: clkbuf_slew_12 and clkbuf_slew_13 for the 22 loads of clkbuf_repeater_13 (BUFx24_ASAP7_75t_L), u_lane2.u_slots.g_macro\[3\].u_sram.u_write_request_gate.gate/CLK 96.8 ps

``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                -10.3     -20.0       3.1        0/0     157       11      6      1344        0       2      23.8
    2     5_4_eco_round1           7.4      -5.4       4.0        0/0    1253       15      0      3822       72       2       3.0
    3     5_4_eco_round2           7.4       2.6       7.2        0/0     153        0      0       751        0     2.0       7.4
    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

The loop's first round left 72 router markers after its second detailed
route, and its second round, which rerouted 751 nets, cleared them.

``make eco-margins`` reads the final database under the ECO revision's
constraints. No clock pin is over 90 ps at SS or FF. The 268 pins over it at
SS and the 3 at FF are on data nets (the worst, ``out2_eob`` at 109.6 ps and
``place21486/A`` at 107.9 ps), and 142 endpoints miss hold at FF with the
10 ps uncertainty, at -2.4 ps at worst. The ECO revision's rounds repair
both kinds.

The sign-off command on the final database::

    PASS  slack        42 of 42 items passed, 1610 s
    PASS  ir           2 of 2 items passed, 1689 s
    PASS  sdc          26 of 26 items passed, 2844 s
    PASS  routing      5 of 5 items passed, 3715 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bettong_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24, base (flow 2b52df8)
     - Run 26, base (flow 3ec2cf9)
   * - Setup slack, SS
     - +4.96 ps
     - +7.38 ps (``u_lane2.u_corrector.read_select_reg`` to
       ``u_lane2.u_out.u_stage_gate.gate/ENA``)
   * - Hold slack, FF
     - +1.59 ps
     - +2.58 ps (``u_lane0.u_header.transit_data[19]_reg`` to
       ``transit_data[8]_reg/SI``)
   * - Worst transition, SS
     - 110.9 ps on ``clkbuf_leaf_180_core_clk_regs/A``
     - 109.6 ps on the output ``out2_eob``, limit 120 ps
   * - Clock slew, TT
     - 49.3 ps
     - 51.0 ps on ``u_lane1.u_slots.g_macro[3].u_sram.write_data_q[2]_reg/CLK``,
       limit 60 ps
   * - Port-register skew, ``core_clk``
     - 22.1 ps at SS, 17.2 at TT, 14.9 at FF
     - 19.5 ps at SS, 15.4 at TT, 14.2 at FF, limit 50 ps
   * - IR drop, static (estimate)
     - VDD 0.44%, VSS 0.40%
     - VDD 0.34%, VSS 0.33%
   * - Power, sustained workload (estimate)
     - 49.23 mW at TT
     - 49.28 mW at TT
   * - DRC, LVS
     - 258 rules, 0 of 140,460 nets open
     - 258 rules, 0 of 140,766 nets open
   * - ``core_clk`` skew (own check)
     - 46.6 ps at SS, 34.6 at FF
     - 42.2 ps at SS, 30.6 at FF
   * - Insertion delay, mean (own check)
     - 455.3 ps at SS, 265.9 at FF
     - 453.9 ps at SS, 264.9 at FF
   * - Utilization, hold buffers, SLVT (own checks)
     - 52.22%, 4.79%, 0.45%
     - 52.29%, 4.93%, 0.45%

Equivalence against the synthesised netlist proved every register (19,417
next states, 611 outputs, 2,304 macro inputs); against the RTL, 19,442 of
19,538 next states were proved and the 96 left (bits of the delimiter
search's hit registers) showed no difference in 64 random runs of 20,000
cycles. The base's rows of ``runs/signoff.csv`` are this run's.

The project's own checks on the final database all passed: four-state
simulation, outline and utilization, pin sides, columns and order, SLVT
share, hold buffers and the clock skew above. The scan shift simulation of
the routed netlist passed on all 16 chains, and ``make handoff
final-image`` wrote the LEF, both SDCs, the slow and fast Liberty views
(each in its own session), the SPEF, the netlist and the GDS, and its
checks passed; run again afterwards, it found every view up to date and
ended with status 0.

.. image:: 26_base_final.png
   :width: 640

ECO revision
------------

The ECO revision's layout started at 04:06 from the base's final database
(``make build/flow_eco/6_final.odb`` in the same folder), beside the base's
sign-off command. The first round found 26 GB free when its detailed route
began, and the machine's available memory fell to about 1 GB at times while both
ran, with no process killed.

.. list-table::
   :header-rows: 1

   * - Round
     - Time (s)
     - Result
   * - First (``5_3_eco``)
     - 3,252
     - 1,196 instances added (0.81% of the base's 147,186 without fill),
       223 resized (0.15%), 56 moved (0.04%), 8,817 nets rerouted; a
       second detailed route after DRT-1231
       (``u_lane0.u_corrector.first_locator[0][1]_reg/SI``) left 470
       markers; setup -0.7 ps at SS, hold +1.1 ps at FF, 25 pins over
       90 ps at SS, all on data nets, 0 at FF
   * - Second (``5_4_eco``)
     - 1,468
     - 185 added, 17 resized, 5 moved, 1,785 nets rerouted, 0 markers;
       setup +3.0 ps at SS, hold +3.0 ps at FF and +13.1 ps at SS

``build/flow_eco/reports/5_4_eco_end_slew_slow.rpt`` names the three pins
still over 90 ps at SS, lane 2's output ports, as in run 25::

    out2_sob                               90.0   95.5   -5.5 (VIOLATED)
    out2_status[1]                         90.0   94.8   -4.8 (VIOLATED)
    out2_eob                               90.0   93.1   -3.1 (VIOLATED)

The ECO loop's first round (``5_5_eco_round1``, 1,279 s) added 6
instances and rerouted 223 nets, and ended at setup +3.1 ps at SS and hold
+3.0 ps at FF, with the same three output pins at the same 93.1 to 95.5 ps:
its design repair changed nothing on them. Run 25's record expected the
loop to repair them, and it did not. Why the repair leaves these ports as
they are was not looked into in this run, and until it is, the ECO
revision's 90 ps transition limit stands unmet at these three ports. The
loop's second round started at 05:47 and was ended unfinished, with the
other runs, when this record was landed.

Not run
-------

The ECO revision's loop, final stage and sign-off part (the sign-off
command with the ``frozen`` check, the ECO's own targets against the base,
the four-state and scan shift simulations and the hand-off views) did not
run to their end, and the ECO revision's rows of ``runs/signoff.csv`` are
still run 18's. In the same build folder, ``make signoff-eco
SIGNOFF_ARGS=--record`` carries on from the ECO loop, since every stage
before it keeps its stamp. From an empty folder on this machine, the base's
layout took 3 h 26 min, its sign-off command 62 min, and the ECO
revision's two rounds 79 min, so the whole of ``make signoff
SIGNOFF_ARGS=--record`` takes about eight hours. Release 1.1 is not
declared.
