Run 09: balanced clock tree, denser grid, RTL names kept
=========================================================

Run 09 is the first run of ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout (51ca14d) into an empty build folder. It carries five changes
against run 08: the ``burst_ctrl`` fix after the RTL freeze (the word after a
missed window was never searched), synthesis that maps register arrays word
by word so that flops keep their RTL names, the denser power grid (M5 2.7 um,
M7 5.4 um, M8 10.8 um), global placement as a stage of its own, and a
balanced ``core_clk`` tree. The run was resumed twice with the same command
in the same checkout after a pull: once at placement (b62557c), whose report
read the core area from a variable that the SDC also sets and stopped the
stage, and once from the tree stage (033ca38) with the second version of the
balancing described below. Every other stage ran once.

Clock tree diagnosis
--------------------

Run 08's routed ``core_clk`` spread 157.6 ps at SS over its 17,641 sinks.
Its arrivals were dumped sink by sink with the buffers on each sink's path
(derates removed, extracted parasitics):

.. list-table:: Run 08 arrivals at SS by kind of sink
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - Behind a clock gate
     - 12,272
     - 355.8
     - 409.8
     - 460.9
   * - Ungated, no repeater on the path
     - 4,859
     - 390.0
     - 409.8
     - 430.2
   * - Ungated, behind a repeater
     - 478
     - 423.9
     - 442.4
     - 465.7
   * - SRAM clock pins
     - 32
     - 408.0
     - 433.4
     - 513.4

The paths were 12 to 19 buffers deep, and the mean arrival rose by about
10 ps with every level. The tree builder gives every clock gate a subtree of
its own on a separate tree and puts eight delay buffers ahead of the ungated
registers to match it. The large gated groups (256 to 936 sinks) arrived at
375 to 395 ps on average and the 16- and 32-register groups at about 450 ps,
so the coarse balancing between the two trees, not the floorplan, set most of
the spread. The latest sinks were lane 0's, behind one branch buffer at
x = 114 um that drove a leaf buffer 117 um away at x = 30 um (129 ps of wire).
Balancing the tree builder's own settings (``-balance_levels``) is obsolete in
this OpenROAD and changed nothing.

Balancing
---------

The tree stage now balances the arrivals after the builder, the SRAM leaf
buffers, the port buffer and the slew repeaters. The tree is walked from the
``core_clk`` port, and each branch's latest sink is timed at SS on placement
parasitics without derates. Early branches, and early register groups on a
net that also feeds branches, get a chain of BUFx4 delay buffers at their
input, against a target at the 99.5th percentile of the register arrivals,
in rounds of timing.

The first version, run on the tree stage of this run, ended at 405.8 to
465.8 ps (60 ps). A BUFx4 ahead of a group of twenty flops is far slower than
the 22 ps step and landed the group up to 25 ps past the target. The second
version ends a register group's chain with a BUFx8, as the leaf buffers are,
keeps 3 ps to spare, and takes out a delay buffer behind which a branch ends
more than half a step past the target.

.. list-table:: ``core_clk`` sinks at SS on placement parasitics, run 09's placement
   :header-rows: 1

   * - Tree
     - SS spread (ps)
     - FF spread (ps)
     - Delay buffers
   * - Builder, SRAM buffers, port buffer
     - 95.8
     - 63.3
     - 0
   * - First balancing (tree stage of this run)
     - 60.0
     - not measured
     - 392
   * - Second balancing (trial on the same placement)
     - 40.7
     - 32.7
     - 487

Results
-------

The tree stage ran with the second version. ``4_cts_latency`` gave a
``core_clk`` spread of 38.7 ps at SS and 31.6 ps at FF, with insertion delays
of 407.4 to 453.2 ps at SS behind 462 delay buffers. Hold repair added 7,817
buffers (4.0% of the cell area).

.. list-table:: Run 09 against run 08
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Placement setup WNS (ps)
     - n/a
     - +4.6
   * - ``core_clk`` spread at SS (ps)
     - 157.6 (routed, own check)
     - 38.7 (tree stage)
   * - Global route overflow
     - none
     - none
   * - Setup WNS after repair at global route (ps)
     - -1.8
     - 0.0
   * - Hold WNS at FF after repair at global route (ps)
     - +12.0
     - +12.0
   * - Detailed route DRC markers
     - 0
     - 0
   * - Final stage setup WNS at SS (ps)
     - +3.9
     - -3.3 (TNS -10.9)
   * - Final stage hold WNS at FF (ps)
     - +4.9
     - +1.7
   * - Pins over 120 ps at SS
     - 7 (197 ps)
     - 3 (125.9 ps)

M3 carried 41% of its capacity at global route, so the denser grid left the
routing room that the study had expected. Detailed routing took 2,146 s with
no marker left.

The final stage's own timing still missed setup by 3.3 ps and left three
slew pins, which is what the post-route ECO stage was written for. The
sign-off run on this database was cut off when the machine was replaced.
Before that it had passed ``size``, ``structure``, ``bench`` (19 of 19),
``design``, ``coverage``, ``equiv``, ``placement``, ``gatesim``,
``mutants``, ``lvs``, ``crossings``, ``drc``, ``rtl`` (every register
proved), ``grid``, ``power`` and ``macros``. The timing, electrical, clock,
drop and routing checks had not reported. The build folder, its reports and
its pictures went with the machine, so this record has no layout picture.
The figures above were read from the run's logs while it ran.

What was not checked
--------------------

The own clock skew check on the routed database, the scan shift and
four-state simulations of the routed netlist and the hand-off views did not
run on this database.
