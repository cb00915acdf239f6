Run 25: the ECO revision's frozen tree over 90 ps, and the slew repair's split
==============================================================================

Run 25 began as ``make signoff-eco SIGNOFF_ARGS=--record`` in run 24's
checkout and build folder, at 6505105, which carried on from the ECO
revision's first round (``build/flow_eco/5_3_eco.odb``). Every stage before
it kept its stamp. The ECO revision's second round ran, and its loop was
stopped by hand in its first round, because the misses that were left lay
on the clock tree, which the ECO revision may not change. The slew repair
of the base's first post-route round was then mended (3ec2cf9), and the
base was rebuilt from that round in the same folder with ``make
build/flow/6_final.odb``.

The ECO revision's second round
-------------------------------

``build/flow_eco/reports/5_4_eco_summary.rpt``::

                                              start          end
    setup WNS at SS (ps)                        7.4        -10.7
    hold WNS at FF (ps)                         0.1          0.2
    pins over slew limit at SS                   24           14
    pins over slew limit at FF                    6            6

The round took 3,360 s. Eleven of the 14 pins over the ECO's 90 ps at SS,
and all 6 at FF, are clock pins on one net, ``clknet_slew_12``::

    clkbuf_leaf_180_core_clk_regs/A        90.0  103.7  -13.7 (VIOLATED)
    u_lane2.u_slots.g_macro[0].u_sram.u_write_request_gate.gate/CLK   90.0  101.4  -11.4 (VIOLATED)
    ...
    eco: clkbuf_leaf_181_core_clk_regs/A is slow on a clock net, and clkbuf_slew_12 is left as it is, since the clock tree is frozen

The ECO revision takes the base's tree as it is, so no round can mend these
pins. The other three are output ports of lane 2 (``out2_sob``,
``out2_status[1]``, ``out2_eob``, 93.1 to 95.5 ps), which the loop repairs.

Cause
-----

In the base's first post-route round, ``flow/clock_slew.tcl`` found
``clkbuf_repeater_13`` at its largest size (BUFx24) driving its 22 loads at
88.9 ps on the routed wires, over the repair's own 85 ps for the tree's
pins. It then put one BUFx16f leaf buffer, ``clkbuf_slew_12``, at the
centre of all 22 loads. The loads are lane 2's SRAM clock gates and leaf
buffers, which lie over 49 x 32 um in run 24's final database (81 um of
half-perimeter). The new buffer therefore shortened no wire and was weaker
than the repeater, and its net routed at 130.1 ps. The loop's first round gave it the BUFx24, which read 122.5 ps,
and a leaf buffer of the repair had no further step. The base's sign-off
read 110.9 ps on ``clkbuf_leaf_180_core_clk_regs/A``, within the base's
120 ps.

Fix
---

3ec2cf9 changes the repair in three ways (see the specification, section
Clock trees).

- A driver with no larger size gets two leaf buffers where its loads
  spread over more than 40 um of half-perimeter, one for each half along
  the longer side. The 40 registers behind an SRAM gate lie within 15 to
  22 um, and one buffer drove each such group at 58 to 65 ps.
- A leaf buffer of the repair that is still over its limit at its largest
  size keeps one half of its loads, moves to their centre and gives the
  other half to a new leaf buffer on its own input net, so the tree keeps
  its depth.
- A net that the repair has made or split is not read again in the same
  round, since its routed parasitics no longer hold.

In a session on run 24's final database with its extraction, the repair
split ``clkbuf_slew_12``'s loads 11 and 11 in one pass and stopped. Before
the third change it had split the kept half once more, on the old wire's
104.2 ps.

The base rebuilt
----------------

The base's first post-route round ran again at 3ec2cf9, since its stamp
takes in ``flow/clock_slew.tcl``, and the loop and final stage followed.
Every stage before the round kept its stamp and its database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Base, first post-route round
     - 4,720
     - a second detailed route after DRT-1231, as in runs 21 to 24
   * - Base, loop rounds 1 and 2
     - 4,989, 2,334
     - round 1 also routed twice after DRT-1231; met after round 2
   * - Base, final
     - 365
     - setup +2.8 ps at SS, hold +2.9 ps at FF (extracted)

In the first round, the repair split three nets at their drivers' largest
size::

    clock_slew: clkbuf_slew_10 and clkbuf_slew_11 for the 3 loads of clkbuf_3_3_0_core_clk (BUFx24_ASAP7_75t_L), clkbuf_repeater_4/A 91.7 ps
    clock_slew: clkbuf_slew_12 and clkbuf_slew_13 for the 22 loads of clkbuf_3_3__f_u_desc.g_lane[1].g_entry[0].entry_clock (BUFx24_ASAP7_75t_L), head_seed[97]_reg/CLK 60.3 ps
    clock_slew: clkbuf_slew_14 and clkbuf_slew_15 for the 22 loads of clkbuf_repeater_13 (BUFx24_ASAP7_75t_L), u_lane2.u_slots.g_macro[3].u_sram.u_write_request_gate.gate/CLK 88.9 ps

The loop's first round, on the routed extraction, found no tree pin over
85 ps and made three changes for register pins over 58 ps (one leaf buffer
for an SRAM gate's 40 registers and two sizes of one delay buffer). Its trim
put 297 delay buffers in on its first pass and 21 on its second.

``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
    1     5_3_eco                 -4.5     -11.5       2.3        0/0     109        8      5      1305        0       2       8.5
    2     5_4_eco_round1           2.8      -5.1       3.4        0/0     616        1      1      2032        0       2       2.7
    3     5_4_eco_round2           2.8       2.9       3.3        0/0     120        0      0       626        0     2.0       2.8
    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

``make eco-margins`` reads the base's final database under the ECO
revision's constraints. It found no clock pin over 90 ps at SS or FF. The
288 pins over it at SS and the one at FF are all on data nets, and 143
endpoints miss hold at FF with the 10 ps uncertainty, at -2.1 ps at worst.
The ECO revision's rounds repair both kinds. The project's own checks on the
final database all passed (``make own-final OWN_NETLIST=build/flow/6_final.v``)::

    clock_skew: core_clk slow    18345     428.6     446.8     469.8      41.2    50.0
    clock_skew: core_clk fast    18345     247.5     260.9     280.6      33.1    50.0
    PASS utilization: 52.13%, allowed 47 to 53% for a database that is routed
    PASS slvt: SLVT 0.45% of cells, allowed 25%
    PASS hold_area: hold buffers 4.81% of cell area, allowed under 10%
    four-state: 500 cycles checked, 4 header events, 26 response words

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24, base (flow 2b52df8)
     - Run 25, base (flow 3ec2cf9)
   * - Setup slack, SS
     - +5.0 ps (extracted), +4.96 ps (sign-off)
     - +2.8 ps (extracted)
   * - Hold slack, FF
     - +1.6 ps (extracted), +1.59 ps (sign-off)
     - +2.9 ps (extracted)
   * - Worst clock pin under the ECO's 90 ps, SS
     - 110.9 ps on ``clkbuf_leaf_180_core_clk_regs/A`` (sign-off)
     - none over 90 ps (``make eco-margins``)
   * - ``core_clk`` skew (own check)
     - 46.6 ps at SS, 34.6 at FF
     - 41.2 ps at SS, 33.1 at FF
   * - Insertion delay, mean (own check)
     - 455.3 ps at SS, 265.9 at FF
     - 446.8 ps at SS, 260.9 at FF
   * - Utilization, hold buffers, SLVT (own checks)
     - 52.22%, 4.79%, 0.45%
     - 52.13%, 4.81%, 0.45%

.. image:: 25_base_final.png
   :width: 640

Not run
-------

The sign-off command was not run on the rebuilt base, nor were its scan
shift simulation and hand-off views, so run 24's base sign-off belongs to
flow 2b52df8 and not to this layout. The ECO revision was not built on the
rebuilt base: its first round, second round, loop, final stage and
sign-off part remain. ``make signoff SIGNOFF_ARGS=--record`` in the same
folder carries on from the ECO revision's first round, since its stamp takes
in the base's final database. The ECO revision's loop of this run was
stopped in its first round, on run 24's base, and its figures are not used.
