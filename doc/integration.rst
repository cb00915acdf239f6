Bettong-FEC integration
=======================

Bettong-FEC (``bettong_fec``) decodes the upstream bursts of four XGS-PON
ports and carries the neighbouring quad's 256-bit downstream bus through one
register stage. It is a flat ASAP7 block of 311.04 x 155.52 um with 16 SRAM
macros. You receive it as GDS, LEF, Liberty models at SS and FF, netlist,
SPEF for SS and FF, and the constraints of modes ``func`` and ``shift``, all
written and read back by ``make handoff``. The SS and FF SPEF are the same
extraction, because the kit has one set of extraction rules.

The figures here come from run 13, a rebuild from an empty build folder
whose sign-off of both revisions passed, unless a row says otherwise. A new
run renews them, and its record and the table *Targets and measured
results* (Bettong-FEC, section Status) then give the current ones.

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
in reset. Hold ``rx<n>_rst_n`` low for at least four rising edges of
``rx<n>_clk``. A clock that was stopped must give them before the port rises.
The hold uncertainty depends on the revision (see Revisions).

Every clock pin drives a tree inside the block. The insertion delay from the
clock pin to the registers is:

.. list-table:: Clock insertion delay, run 13, tree stage
   :header-rows: 1

   * - Clock
     - Sinks
     - SS: earliest, mean, latest (ps)
     - FF: earliest, mean, latest (ps)
   * - ``core_clk``
     - 17,585
     - 402.7, 418.5, 441.4
     - 241.5, 254.7, 273.1
   * - ``rx0_clk``
     - 268
     - 104.4, 107.2, 108.4
     - 62.1, 63.6, 64.6
   * - ``rx1_clk``
     - 268
     - 119.6, 122.1, 130.8
     - 72.0, 73.2, 78.6
   * - ``rx2_clk``
     - 268
     - 115.1, 118.5, 120.1
     - 69.3, 70.9, 72.0
   * - ``rx3_clk``
     - 268
     - 108.4, 110.5, 111.9
     - 64.7, 65.7, 66.6

These are the tree stage's figures, on placement parasitics without derates,
over every register and SRAM clock pin. The sign-off run of the routed block
reports a mean clock latency of 410.8 ps at SS for the base revision and
410.4 ps for the ECO revision. The Liberty models give
the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each
clock pin.

Port budgets
------------

Every budget of a ``core_clk`` port counts from the mean arrival of
``core_clk`` at the block's registers, at each corner, and not from the clock
pin. The block keeps its port registers within 50 ps of that mean (22.4 ps at
most in run 13, 22.6 ps in the ECO revision). You must therefore clock your
registers at the ports at the block's mean arrival, which means driving the
block's ``core_clk`` pin earlier than them by the mean insertion delay above.
Any difference between the two arrivals comes out of your side of the budget.
The Liberty models time each port from the clock pin with the tree included,
which is why their input hold times are large. With the chip balanced as above, the insertion delay covers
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
and released through a synchronizer. In the domain of the port's own clock,
the logic sees the assertion at the next rising clock edge and the release two
to three cycles after the port rises. When the port changes at a falling clock
edge, the counts are exact: after ``core_rst_n`` rises, ``desc_ready`` and
``cfg_in_ready`` rise after the third rising edge, so the first transfer can
take place at the fourth. Hold a reset port low for at least four cycles of
every clock that it resets, and ``rx<n>_rst_n`` for at least four rising edges
of ``rx<n>_clk`` (see Clocks). While a domain is in reset, no port behind it
accepts a transfer and its valid outputs are low. A transfer in the first
cycle after the reset ends is accepted normally.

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
       their values. Lane n's core side leaves reset two to three
       ``core_clk`` cycles after ``rx<n>_clk`` edge 2. A descriptor for lane n
       that transfers at or before the first ``core_clk`` edge after
       ``rx<n>_clk`` edge 2 is retired as missed, and one that transfers from
       the third such edge on is served.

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
the SRAMs' M4 supply pins, and straps on M7 and M8. The M5 mesh is at 2.7 um
pitch, M7 at 5.4 um and M8 at 10.8 um.

The static drop must stay within 2% of the supply per rail in the chip as a
whole, and the block's own drop adds to the drop of your grid. The block's
share is its measured drop per rail, from its M9 pins with ideal supplies
there, which the table *Targets and measured results* (Bettong-FEC, section
Status) gives for the current run. Your grid may drop the rest of the 2% at
the block's M9 pins. In run 13 the block drops 1.08% on VDD and 1.10% on VSS
in both revisions, so your grid may drop 0.90% at the block's pins.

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
Every figure that rests on them is an estimate: the power (134.4 mW in run
13 in both revisions, of which the SRAMs draw 96.2 mW, their Liberty power at the workload's
activity plus the specification's 0.5 mW each), the static IR drop, and the
SRAM clock pins' arrivals.

Release 1.1
-----------

Release 1.1 cuts the block's power on the sustained workload. Release 1.0
clocked every SRAM's ``rclk`` and ``wclk`` on every cycle, and their energy
was 88.2 of its 134.4 mW. In release 1.1 each macro clock has a clock gate
of its own that opens only on the edge at which that port reads or writes,
the wrapper's address and data registers load only with a request, the
delimiter search holds its correlators inside a burst, and the apply pass's
word queue holds between codewords. The gates' test enables are on
``scan_en``, as every other gate's, so the scan chains and the shift mode are
unchanged.

What you see at the top:

- The ports, pins, outline and port budgets are release 1.0's. The
  Liberty views of run 18's base revision have the same 1,185 pins and
  1,730 timing arcs, of the same kinds, as release 1.0's views at SS and FF
  (``make lib-arcs``; release 1.0's views written at 51d11b3 from its
  rebuild on this machine, run 14), because every new gate is inside the block and
  ``scan_en`` already reached clock gates' test pins.
- The SRAM clock pins sit below their gates, at the registers' depth, so
  the insertion delay that you balance against is still the registers'.
- The power on the sustained workload is 48.5 mW for the base revision in
  run 18 (sign-off, estimate), against 134.4 mW in release 1.0, of which
  the SRAMs draw 14.0 mW with the specification's 0.5 mW each. The ECO revision draws 48.6 mW.
- The ``core_clk`` tree is deeper: in run 18 its mean insertion delay at
  the registers is 450.2 ps at SS (sign-off) against release 1.0's 410.8 ps
  (run 13), because the balance lifts the gated subtrees to the registers'
  depth. Budget the top's tree for the new latency. The skew at the
  registers and SRAM pins is 48.8 ps at SS and 34.1 ps at FF (run 18, own
  check), and the port registers lie within 19.2 ps of the mean.

The figures in this section come from run 18, a build of release 1.1's
power work at 8c7f3d6, before the lane front-end mends of 4591e17, which
change no port or pin. Release 1.1 is not declared until both
revisions of the current design are signed off and ``signoff run
--release`` has passed on each. Until then, the figures below and the
revision table are release 1.0's.

Revisions
---------

You integrate the base revision first and tape out the ECO revision. Both
have the same RTL, pins, outline, SRAM placement and clock tree topology, and
both are signed off at their own limits (run 13). The ECO revision is built
by ``make eco-final`` from the base's final database in three post-route ECO
rounds, and ``make handoff-eco`` writes its views into
``build/flow_eco/handoff/``. A round that finds an output port over the
transition limit places a BUFx4f beside that pin to drive it, so an output
of the ECO revision can have another driver than in the base, at the same
pin.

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
     - 724 cells added and 212 resized (0.66% of the base's 142,363
       instances, against at most 4%), 33 resized cells moved (0.02%,
       against at most 2%)
   * - Setup and hold slack, sign-off
     - +3.9 ps at SS, +1.8 ps at FF
     - +2.2 ps at SS, +3.1 ps at FF
   * - Worst transition, sign-off
     - 105.4 ps
     - 87.7 ps

The LEF, the pin order and the port budgets of the ECO revision are the
base's, so you replace only its GDS, netlist, SPEF, Liberty models and
constraints. Run ``make
own-pin-order`` with ``OWN_DB`` set to the ECO database to confirm the pins.

Known weaknesses
----------------

Both revisions are signed off (run 13). These items remain:

- Hold slack at FF is +1.8 ps in the base revision, on the scan port
  ``scan_in[13]`` into the first flop of its chain. The ECO revision repairs
  that path for its 10 ps hold uncertainty.
- Setup slack at SS is +3.9 ps in the base revision and +2.2 ps in the ECO
  revision, both on the delimiter correlator's hit registers, which start
  at a configuration pattern register.
- ``rtl`` passes, but 97 register bits of the delimiter search are not
  proved against the RTL: they rest on 64 random runs of 20,000 cycles
  without a difference. ``equiv`` proves them against the synthesized
  netlist.
- The design is 114,058 cells in synthesis against the customer's figure of
  about 53,000. The lock's ceiling of 106,000 cells is met by the size
  check's own rule (1.5 times the ceiling), but the 106,412 logic cells that
  sign-off counts are 0.4% over the ceiling itself.
- One control mutant survives, ``u_lane2.u_syndrome.finish_close`` stuck at
  1, which changes nothing that the interface fixes at the ports (the
  testbench's notes give the reason).
- CI takes about 77 minutes against an aim of 20, mostly in timing-driven
  global placement (30 minutes) and synthesis.
