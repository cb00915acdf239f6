Run 13: clean rebuild of both revisions on a new machine
========================================================

Run 13 rebuilt the block from an empty build folder on a machine that had
none of run 12's stage outputs. It is ``make signoff SIGNOFF_ARGS=--record``
in a clean checkout, started at 2d0f8fd and restarted at 74f53a3 during the
global route, whose earlier stages have the same inputs in both commits and
were taken from the first start. Its last start, at 61e64cd, rebuilt no
stage and ran both revisions' sign-off (see ECO revision below). These
commits of the session change the ECO stage only:

- 6755094 caps the detailed router's second run after DRT-1231 at 16
  iterations. In run 12 that second run spent 58 iterations at an unchanged
  143 markers.
- 2d0f8fd has the ECO revision's second and third rounds keep 2 ps of setup
  slack while they repair hold (``ECO_HOLD_SETUP_MARGIN``). In run 12 the
  second round's hold buffers took the setup slack that its setup repair
  had made, and routed they left -1.5 ps at SS.
- 74f53a3 runs the ECO revision's rounds and final stage on twelve threads.

The base revision's rounds pass the old default to the hold repair, so its
stages have the same commands as in run 12.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - about 220
     - 114,058 cells, as in run 12
   * - Floorplan, power grid
     - 11, 86
     - 
   * - Global placement, placement
     - 949, 147
     - 
   * - Clock tree
     - 553
     - 462 delay buffers, 7,817 hold buffers (4.0% of cell area), the
       counts of run 10
   * - Global route
     - 1,006
     - no overflow, setup WNS +0.1 ps at SS, hold WNS +12.0 ps at FF
   * - Detailed route
     - 1,374
     - 0 markers, 820,712 um of wire, 1,244,923 vias
   * - Post-route ECO, first and second round
     - 1,143, 163
     - see below
   * - Final
     - 206
     - setup WNS +3.9 ps at SS, hold WNS +1.8 ps at FF
   * - ECO revision, three rounds
     - 995, 936, 911
     - see below
   * - ECO revision, final
     - 205
     - setup WNS +2.2 ps at SS

This machine ran each stage in about half of run 10's time. Up to the clock
tree its stages gave run 10's cell counts, and the tree's insertion delays
differ from run 10's by at most 0.2 ps (``core_clk`` 402.7 to 441.4 ps at
SS against 402.7 to 441.2). From the global route on the figures differ
slightly (run 10: setup 0.0 ps at global route, 820,610 um and 1,245,044
vias). The flow therefore repeats exactly only on one kind of machine, and
this run's base revision is a new layout that needed its own sign-off.

Base revision
-------------

The post-route ECO started from a routed block that met setup, and its
first round repaired the one slew miss::

    eco: start, setup WNS 4.0 ps at SS, hold WNS 1.8 ps at FF and 10.6 ps at SS, 1 pins over the slew limit at SS and 0 at FF
    eco: after repair, 9 instances added, 0 resized, 0 moved, 0 removed
    eco: 18 nets to reroute

The second round found nothing to repair and copied its input.

ECO revision
------------

Under the ECO's constraints (10 ps hold uncertainty, 90 ps transition) the
base revision started with 281 pins over 90 ps at SS and 33 at FF, and hold
at -3.2 ps at FF (``scan_in[13]`` into the first flop of its chain, as in
run 12).

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Base
     - Round 1 (``5_3_eco``)
     - Round 2 (``5_4_eco``)
     - Round 3 (``5_5_eco``)
   * - Setup WNS at SS (ps)
     - +3.9
     - -6.0
     - +2.2
     - +2.2
   * - Hold WNS at FF (ps)
     - -3.2
     - +1.7
     - +3.1
     - +3.1
   * - Hold WNS at SS (ps)
     - +5.6
     - +8.9
     - +8.9
     - +9.0
   * - Pins over 90 ps at SS, FF
     - 281, 33
     - 4, 0
     - 0, 0
     - 0, 0
   * - Instances added, resized, moved
     - 
     - 667, 204, 33
     - 51, 10, 0
     - 6, 0, 0
   * - Nets rerouted, DRC markers
     - 
     - 1,851, 0
     - 117, 0
     - 10, 0

Round 1 inserted 649 slew buffers and 18 hold buffers and resized 201
cells. Its detailed route ran once, with no DRT-1231, and left no marker.
The new buffers left setup at -6.0 ps at SS, on a path from the descriptor
queue's word count of lane 3 to lane 3's payload register::

    Startpoint: u_desc.g_lane[3].count[2]_reg
    Endpoint: u_lane3.pay_data[4]_reg
    -6.0   slack (VIOLATED)

Round 2 repaired setup first and then placed 12 hold buffers, each on a path
that kept 2 ps of setup slack, and ended at +2.2 ps at SS and +3.1 ps at FF.
Round 3 added 6 slew buffers within the repair's 10 ps margin and changed no
figure that sign-off reads. The worst paths after round 3::

    setup, SS:  cfg_pattern[74]_reg to u_lane2.u_search.second_hits[5]_reg    +2.2 ps
    hold, FF:   syn_data[259]_reg to u_lane1.u_syndrome.accumulator[26][6]_reg  +3.1 ps

The first start of ``make signoff`` ran the ECO revision's first round beside
the base's sign-off. Its detailed route, at 25 GB on twelve threads, was
killed by the kernel for want of memory::

    Out of memory: Killed process 13509 (openroad.bin) total-vm:26898884kB, anon-rss:25415872kB

The base's part finished and passed. The ECO rounds were then run by
``make eco-final`` with the machine to themselves, and 61e64cd makes
``make signoff`` build both layouts before it starts either sign-off part.
The run was then started once more at 61e64cd. It rebuilt no stage and ran
the two sign-off parts side by side.

Sign-off
--------

Both sign-off runs of the last start, side by side, in 3,374 s::

    [base] SIGNOFF PASS bettong_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    [eco] SIGNOFF PASS bettong_fec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the run's checkout has no locked copy
beside it. ``signoff lock`` in the project's home gives ``LOCK PASS``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - ECO revision
   * - Setup WNS, both modes, SS, TT, FF
     - +3.9 ps at SS, ``cfg_pattern[26]_reg`` to
       ``u_lane0.u_search.first_hits[0]_reg``
     - +2.2 ps at SS, ``cfg_pattern[74]_reg`` to
       ``u_lane2.u_search.second_hits[5]_reg``
   * - Hold WNS, both modes, SS, TT, FF
     - +1.8 ps at FF, ``scan_in[13]`` to
       ``u_lane1.u_fifo.entries[5][11]_reg/SI``
     - +3.1 ps at FF, ``syn_data[259]_reg`` to
       ``u_lane1.u_syndrome.accumulator[26][6]_reg/SI``
   * - Worst transition (limit)
     - 105.4 ps at SS (120)
     - 87.7 ps at SS on an SRAM's ``wclk`` (90)
   * - Port-register arrival from the mean
     - 22.4 ps
     - 22.6 ps
   * - Static drop, VDD / VSS
     - 1.08% / 1.10% (estimate)
     - 1.08% / 1.10% (estimate)
   * - Power at TT, workload
     - 134.36 mW (estimate)
     - 134.38 mW (estimate)
   * - Wire length, vias
     - 820,708 um, 1,245,105
     - 820,642 um, 1,253,667
   * - Nets open (LVS)
     - 0 of 136,003
     - 0 of 136,727
   * - ``frozen``: pins, pin order, outline, logic, clock tree
     - 
     - 0 changes each

The project's own checks passed on both final databases: outline aspect
2.000, utilization 50.85% and 50.97%, SLVT 0.33% of cells, hold buffers
4.21% of cell area, ``core_clk`` skew 43.6 ps at SS and 40.7 ps at FF in
the base and 44.9 and 41.1 ps in the ECO revision, pin sides and the pin
order document against each database. The ECO's own target check
(``tests/own/eco_targets.tcl``) against the base::

    PASS added_resized: 936 added or resized, 0.66% of 142363 base instances, allowed 4%
    PASS moved: 33 moved, 0.02% of 142363 base instances, allowed 2%
    PASS sram_placement: 16 SRAMs, no faults
    PASS slvt: SLVT 454 of 135767 cells, 0.33%, allowed 25%
    PASS hold_area: hold buffers 829.5 of 19680.5 um2, 4.21% of cell area, allowed under 10%
    PASS setup_wns: setup WNS 2.2 ps at SS, at u_lane2.u_search.second_hits[5]_reg/D

Of the 724 added cells, 402 are BUFx2, 188 HB1xp67 and 29 HB4xp67, and 7
are SLVT. The 33 moved cells are resized cells, because the ECO locks every
unchanged cell before it legalizes.

``make eco-margins`` on the base revision under the ECO's constraints, the
start that the ECO rounds repaired::

    endpoints missing hold at FF                            1
    endpoints missing hold at SS                            0
    pins over the transition limit at SS                  281
    pins over the transition limit at FF                   33

    endpoint                                                            hold FF    hold SS   setup SS
    u_lane1.u_fifo.entries[5][11]_reg/SI                                   -3.2        5.6     2382.6

TT is not timed there, because the flow loads only the SS and FF
libraries. The ECO revision's sign-off times it.

Both parts of the last start passed every step::

    [base] signoff-base: every part passed
    [eco] signoff-eco: every part passed
    signoff: both revisions passed

The four-state simulation of each routed netlist passed, and the scan
shift simulation shifted all 16 chains of each (593 s for the base, 827 s
for the ECO revision). ``make handoff`` and ``make handoff-eco`` wrote every
view of each revision and read each back.

Checks on bad inputs, run on this build after the sign-off:

- ``make eco-own-fault``: the target check failed on its bad input, with
  ``FAIL moved: 4126 moved, 2.90% of 142363 base instances`` and
  ``FAIL sram_placement`` on the SRAM that the fault moves.
- ``make handoff-fault`` and ``make handoff-eco-fault``: every read-back
  failed on its damaged copy, in each revision (a LEF pin removed, a
  Liberty pin renamed, the other corner's model, netlist, SPEF, SDC and GDS
  cut short, a port in the SDC that does not exist)::

      handoff-fault: every check failed on its bad input
      handoff-eco-fault: every check failed on its bad input

Pictures of the two final layouts, cells by unit and the estimated routing
congestion (RUDY), from ``flow/image.tcl``.

.. image:: 13_base_final.png
   :width: 640

.. image:: 13_eco_final.png
   :width: 640

.. image:: 13_base_congestion.png
   :width: 640

.. image:: 13_eco_congestion.png
   :width: 640

Release bars
------------

Once the sign-off figures were recorded (51d11b3), ``signoff run ...
--release`` ran on each revision in the project's home on this build, the
two side by side, at 51d11b3::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bettong_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bettong_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` gives verdict PASS with ``release`` true. Release 1.0
is declared on 51d11b3.

Not run or not measured
-----------------------

- The detailed router's 16-iteration cap after DRT-1231 (6755094) was not
  exercised, because no round of this run met DRT-1231.
- The base revision was not rerun on run 10's kind of machine, so whether
  run 13's commits reproduce run 12's layout there was not checked.
