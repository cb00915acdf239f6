Bettong-FEC integration
=======================

Bettong-FEC (``bettong_fec``) decodes the upstream bursts of four XGS-PON
ports and carries the neighbouring quad's 256-bit downstream bus through one
register stage. It is a flat ASAP7 block of 311.04 x 155.52 um with 16 SRAM
macros. You receive it as GDS, LEF, Liberty models at SS and FF, netlist,
SPEF for SS and FF, and the constraints of modes ``func`` and ``shift``, all
written and read back by ``make handoff``. The SS and FF SPEF are the same
extraction, because the kit has one set of extraction rules.

The figures here come from run 08, the last full build, unless a row says
otherwise. A new run renews them, and its record and the table *Targets and
measured results* (Bettong-FEC, section Status) then give the current ones.

Instances
---------

The chip serves its 16 PON ports with four instances, one per quad of four
ports. Place every instance unrotated and unmirrored (orientation R0, or N in
DEF), because its pins are placed for that orientation:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - South
     - SerDes lanes 0 to 3 from west to east, each under its lane, with
       ``core_clk`` and ``core_rst_n`` in the centre and the scan and test
       pins among them
     - M5
   * - North
     - Corrected data and header of lanes 0 to 3 from west to east, each over
       its lane, with descriptors and configuration in the centre
     - M5
   * - West
     - Pass-through bus in (``bus_in_*``)
     - M6
   * - East
     - Pass-through bus out (``bus_out_*``)
     - M6

The position of every signal pin is listed in the Bettong-FEC pin order,
which ``make pin-order-doc`` writes from the final database and ``make
own-pin-order`` compares with a database. The abstract obstructs every layer
from M1 to M9 over the whole outline, so you can route nothing across the
block. It declares no symmetry.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup uncertainty
     - Ports timed on it
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps
     - every port except the SerDes lanes and their scan chains
   * - ``rx<n>_clk``, n = 0 to 3
     - 311.04 MHz
     - 100 MHz
     - 100 ps
     - ``rx<n>_data``, scan chain 12 + n

The rx clocks are asynchronous to ``core_clk`` and to each other. Each
``rx<n>_clk`` comes from the SerDes of lane n and may stop while that lane is
in reset. The hold uncertainty depends on the revision (see Revisions).

Every clock pin drives a tree inside the block. The insertion delay from the
clock pin to the registers is:

.. list-table:: Clock insertion delay, run 08
   :header-rows: 1

   * - Clock
     - Mean arrival at SS, TT, FF (ps)
     - Earliest to latest sink (ps)
   * - ``core_clk``
     - 401.0, 302.7, 246.9
     - 197.2 to 538.9
   * - ``rx0_clk``
     - 105.0, 78.3, 63.0
     - 56.9 to 115.5
   * - ``rx1_clk``
     - 114.5, 85.6, 69.1
     - 62.8 to 125.2
   * - ``rx2_clk``
     - 109.3, 81.5, 65.7
     - 59.7 to 119.7
   * - ``rx3_clk``
     - 104.3, 77.9, 62.8
     - 55.3 to 115.8

The mean arrivals are the sign-off run's, with extracted parasitics. The
earliest and latest sinks are from the final stage's clock report over both
corners (earliest at FF, latest at SS) with the 5% derate applied. The latest
``core_clk`` sink is an SRAM clock pin. The Liberty models give the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin.

Port budgets
------------

Every budget of a ``core_clk`` port counts from the mean arrival of
``core_clk`` at the block's registers, at each corner, and not from the clock
pin. The block keeps its port registers within 50 ps of that mean (five miss
this in run 08, see Known weaknesses). You must therefore clock your
registers at the ports at the block's mean arrival, which means driving the
block's ``core_clk`` pin earlier than them by the mean insertion delay above.
Any difference between the two arrivals comes out of your side of the budget.
The Liberty models time each port from the clock pin with the tree included,
which is why their input hold times are large (about 300 ps at SS on
``desc_valid``). With the chip balanced as above, the insertion delay covers
them.

An input budget is the time that your side may take from the clock edge to
the block's pin. An output budget is the time left to your side from the
block's pin to the next edge. The minimum delays are 0 ps in both
directions.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Input budget
     - Output budget
   * - Descriptors
     - ``desc_valid``, ``desc_lane``, ``desc_onu_id``, ``desc_start``,
       ``desc_codewords``, ``desc_last_length``, ``desc_seed``
     - ``desc_ready[3:0]``
     - 550 ps
     - 550 ps
   * - Header and corrected data, lane n
     - 
     - ``hdr<n>_*``, ``out<n>_*``
     - 
     - 400 ps
   * - Configuration
     - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_first``, ``cfg_in_last``,
       ``cfg_out_ready``
     - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``,
       ``cfg_out_first``, ``cfg_out_last``
     - 500 ps
     - 500 ps
   * - Pass-through bus
     - ``bus_in_*``
     - ``bus_out_*``
     - 500 ps
     - 500 ps
   * - SerDes lane n
     - ``rx<n>_data[31:0]``
     - 
     - 1.45 ns from the ``rx<n>_clk`` pin
     - 
   * - Scan
     - ``scan_in[15:0]``
     - ``scan_out[15:0]``
     - a fifth of the chain's clock period
     - a fifth of the chain's clock period

The SerDes launches its words on the forwarded ``rx<n>_clk``, so the lane's
budget counts from the block's ``rx<n>_clk`` pin. Route each lane's clock and
data from the SerDes with matched delays, so that a word arrives at the pins
no earlier than its clock edge and no later than 1.45 ns after it.

The block was timed with every input driven by ``BUFx2_ASAP7_75t_L`` and
every output loaded with 10 fF. Transitions at the pins must stay within the
revision's limit.

Resets
------

Each clock domain has its own active-low reset port, asserted asynchronously
and released through a synchronizer. The logic sees the assertion at the next
rising clock edge and the release two to three cycles after the port rises.
When the port changes at a falling clock edge, the counts are exact: after
``core_rst_n`` rises, ``desc_ready`` and ``cfg_in_ready`` rise after the
third rising edge, so the first transfer can take place at the fourth. Hold a
reset port low for at least four cycles of every clock that it resets. While a domain is in reset,
no port behind it accepts a transfer and its valid outputs are low. A
transfer in the first cycle after the reset ends is accepted normally.

.. list-table:: A reset of one domain alone, as seen at the ports
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - ``desc_ready``, ``cfg_in_ready``, every ``out<n>_valid`` and
       ``hdr<n>_valid`` and ``cfg_out_valid`` are low. A descriptor or
       configuration word offered but not yet transferred is not taken. All
       decoding state, configuration and counters are cleared. The bus keeps
       running.
     - ``desc_ready`` and ``cfg_in_ready`` rise in the first cycle out of
       reset. Configuration words are dropped until one with
       ``cfg_in_first`` arrives. The lanes read only SerDes words that arrive
       after the release.
   * - ``rx<n>_rst_n``
     - Lane n ignores its SerDes words. A burst that it is receiving ends
       with an abort marker word on ``out<n>``, and its partial codeword is
       dropped and counted. Codewords already complete are still delivered.
       Descriptors for lane n are accepted and retired as missed, so
       ``desc_ready[n]`` stays high. The other lanes, the solver and the bus
       are not disturbed.
     - Lane n's word count restarts at 0. Its configuration and counters keep
       their values.

The full rules, including the abort marker and a reset between delimiter and
header, are in the interface specification (Bettong-FEC interface, section
What each reset does alone). With ``test_mode`` at 1 the synchronizers are
bypassed and the reset ports act directly.

Pass-through bus
----------------

The bus (``bus_in_valid``, ``bus_in_sof``, ``bus_in_eof``,
``bus_in_data[255:0]``) enters on the west edge and leaves as ``bus_out_*`` on
the east edge, both on M6 between y = 49.616 and 103.632 um. Each
``bus_out`` pin is at the same height as its ``bus_in`` pin, so two instances
placed side by side at the same y line up pin to pin.

Inside, the bus passes through exactly one register stage on ``core_clk``,
placed near the centre of the block. Its outputs equal its inputs of the
previous cycle, except that ``bus_out_data`` holds its value in the cycles
after one with ``bus_in_valid`` low. The stage has no reset, so frames pass
through a core reset intact. Each instance that a bus crosses adds one cycle
to it.

Scan
----

The block has 16 scan chains. Chains 0 to 11 shift on ``core_clk`` and chain
12 + n on ``rx<n>_clk``, whose ``scan_in`` and ``scan_out`` pins sit with lane
n's SerDes pins. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at
1. Hold both at 0 in functional operation.

Power
-----

The block's supply pins are its M9 straps. Your grid must join every one of
them.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Straps
     - Left edges (um)
     - Width
     - Extent in y
   * - ``VSS``
     - 15, vertical
     - 5.36 + k x 21.6, k = 0 to 14
     - 1.6 um
     - 2.151 to 153.369 um
   * - ``VDD``
     - 14, vertical
     - 7.76 + k x 21.6, k = 0 to 13
     - 1.6 um
     - 2.151 to 153.369 um

The straps stop 2.151 um inside the north and south edges, so an M9 strap of
yours that only meets the edge of the block does not reach them. Under M9 the
block's grid has rails on M1 and M2, a mesh on M5 and M6, a macro grid over
the SRAMs' M4 supply pins, and straps on M7 and M8. In run 08 the M5 and M6
mesh is at 5.4 um pitch, M7 at 10.8 um and M8 at 21.6 um. The next run makes
the grid denser (M5 at 2.7 um, M7 at 5.4 um, M8 at 10.8 um), which leaves the
M9 straps, and so the supply pins, as they are.

The static drop must stay within 2% of the supply per rail in the chip as a
whole, and the block's own drop adds to the drop of your grid. The block's
share is its measured drop per rail, from its M9 pins with ideal supplies
there, which the table *Targets and measured results* (Bettong-FEC, section
Status) gives for the current run. Your grid may drop the rest of the 2% at
the block's M9 pins. In run 08 the block takes all of it on VSS (see Known
weaknesses). The run record of run 08 (Run 08: slew margin at global route,
section IR drop) found that the denser grid halves the block's worst drop on
the placed design.

Abstracts and estimates
-----------------------

The LEF and Liberty abstracts carry no on-chip variation. The block was
signed off with a 5% derate on cell and net delays, early and late, and with
10% on the SRAM macros, which have only a typical view. You must apply your
own derates, at least these, to the block's arcs.

The constraints of each mode stand alone and source no other file. Each
port budget counts from the clock pin of one register, named by
``-reference_pin``, whose arrival is nearest the mean arrival of its clock
at both corners. The header of each file gives those mean arrivals in ps.

The SRAM macros have timing and power views at the typical corner only.
Every figure that rests on them is an estimate: the power (133.6 mW in run
08, of which the SRAMs draw 96.2 mW), the static IR drop, and the SRAM clock
pins' arrivals.

Revisions
---------

You integrate the base revision first and tape out the ECO revision. Both
have the same RTL, pins, outline, SRAM placement and clock tree topology. The
ECO revision has not been built yet (see Known weaknesses).

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - ECO revision
   * - Hold uncertainty, every clock
     - 5 ps
     - 10 ps
   * - Maximum transition
     - 120 ps
     - 90 ps
   * - Cells
     - as built by the flow
     - cells added or resized by a post-route ECO on the base database (at
       most 4% of instances), and at most 2% of instances moved

The LEF, the pin order and the port budgets of the ECO revision are the
base's, so you replace only its GDS, netlist, SPEF, Liberty models and
constraints. Run ``make
own-pin-order`` with ``OWN_DB`` set to the ECO database to confirm the pins.

Known weaknesses
----------------

The block is not signed off. As of run 08 these items are open:

- ``rtl``: the checker pairs 1,778 fewer registers than the RTL has, because
  synthesis names the registers of unpacked arrays differently from the
  RTL, so 2,986 next states are left unproved. Equivalence with the
  synthesized netlist passes. Synthesis must keep the RTL's names.
- ``electrical``: 7 pins of one net over 120 ps at SS (197 ps worst). Run 07
  had 83; the slew margin at global route (run 08) removed the rest.
- ``clocks``: 5 port registers arrive up to 53.6 ps from the ``core_clk``
  mean at SS, against 50 ps. The tree has a long branch toward lane 0 that
  a repeater now drives, which spreads the arrivals.
- ``ir``: 2.07% drop on VSS in the channels between each lane's SRAM
  columns (an estimate, since the SRAM's power and timing views are
  typical only). Run 08's record gives a denser grid that halves the drop
  on the placed database; it changes every stage and waits for the next
  pass.
- The project's own clock skew check: ``core_clk`` spreads 157.6 ps at SS
  against the 50 ps that the check asks.
- No post-route ECO stage: one was tried on run 07's database and stopped,
  because its detailed route of the whole block grew to 2 million
  violations in the first iteration (run 07's record).
- ``make signoff`` has not yet been run as one command from a clean
  checkout. Its parts (every stage, the sign-off run, the own checks, the
  simulations and the hand-off views) were each run on run 08.
- The design is 113,893 cells in synthesis against the customer's figure of
  about 53,000. The lock's ceiling of 106,000 cells is met by the size check's
  own rule (1.5 times the ceiling) but not by the figure itself.
- After a missed descriptor, the lane does not search the word read in the
  two cycles before the next descriptor's hunt starts, while the model does.
  No test places two windows that close, so this is listed and not fixed.
- Window edges are tested with three words of margin, so an off-by-one window
  is not caught.
- Two reset-synchronizer mutants survive, because they move a reset edge by
  one cycle within the specified 2 to 3 cycles.
- CI takes about an hour against an aim of 20 minutes, mostly in
  timing-driven global placement (about 24 minutes) and synthesis.
