Bettong-FEC specification
=========================

Bettong-FEC is the upstream FEC decoder for four XGS-PON ports. Each lane takes
32-bit words from a burst-mode SerDes, finds the burst delimiter at any bit
offset, aligns and descrambles the burst, reports its header early and
corrects its RS(248,216) codewords. One key-equation solver serves the four
lanes. The block also carries the neighbouring quad's 256-bit downstream bus
from its west edge to its east edge through one register stage. It is built
in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as one flat level
named ``bettong_fec`` with 16 two-port SRAM macros.

The ports and registers are specified in the interface specification, and the
internal interfaces in the microarchitecture document. This document gives
the plan: units, clocks, budgets, floorplan, power and clock structure.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``core_clk``
     - 1.0 GHz at SS, setup uncertainty 30 ps, hold 5 ps (10 ps after the ECO)
   * - ``rx<n>_clk``
     - 311.04 MHz, asynchronous, setup uncertainty 100 ps
   * - Scan shift
     - 100 MHz on every clock
   * - Line rate per lane
     - 9.95328 Gb/s with no codeword lost
   * - Header latency
     - 16 ``core_clk`` cycles from the word holding the header's last bit
   * - Maximum transition
     - 120 ps (90 ps after the ECO)
   * - Port budgets
     - SerDes 1.45 ns from the ``rx<n>_clk`` pin, descriptors 550 ps,
       corrected data and header 400 ps, configuration and bus 500 ps
   * - Outline
     - 2:1 rectangle, long side east-west, 50% utilization when routed
   * - Layers
     - M1 to M7 for signals
   * - Threshold voltage
     - LVT, with SLVT at most 25% of cells
   * - Static IR drop
     - 2% per rail, 0.5 mW per SRAM macro
   * - Hold buffers
     - Under 10% of cell area

Data flow
---------

Everything after each lane's clock-crossing FIFO runs on ``core_clk``. A lane
delivers 32 bits at 311.04 MHz, 1.244 bytes per core cycle. The lane datapath
after the FIFO takes one SerDes word every second core cycle, two bytes per
cycle, which leaves 61% margin and halves the delimiter correlator and the
syndrome update.

.. list-table::
   :header-rows: 1

   * - Unit
     - Per
     - Function
   * - ``rx_fifo``
     - lane
     - Eight-entry asynchronous FIFO written from the ``rx<n>_data`` pins on
       every ``rx<n>_clk`` edge, Gray pointers through ``sync_2ff``
   * - ``delim_search``
     - lane
     - Hamming distance of the programmable delimiter against the 32 windows
       that end in the newest word, 16 per cycle
   * - ``burst_ctrl``
     - lane
     - Descriptor windows, hunt, codeword and byte counting
   * - ``burst_align``, ``descrambler``
     - lane
     - 32-bit alignment by end position and x^58 + x^39 + 1 descrambling,
       32 bits a step
   * - ``hdr_check``
     - lane
     - HEC and ONU-ID check of the uncorrected header, header events north
   * - ``rs_syndrome``
     - lane
     - 32 syndromes, two bytes a cycle, two-entry queue toward the solver
   * - ``slot_buffer``
     - lane
     - Eight 256-byte slots in four ``sram_64x64_2p`` wrappers, record queue
   * - ``kes_solver``
     - shared
     - Reformulated inversionless Berlekamp-Massey with 49 ``kes_pe``, one
       iteration a cycle, round-robin over the lanes
   * - ``chien_forney``
     - lane
     - Two-entry locator buffer, Chien search and Forney values at W
       positions a cycle, ordered error list and verdict
   * - ``lane_out``
     - lane
     - Apply pass: reads the slot, corrects, drops parity, frames the output
   * - ``desc_queue``
     - shared
     - Four descriptors per lane, stamped at first offer
   * - ``cfg_unit``
     - shared
     - Configuration packets, lane registers, counters
   * - ``bus_stage``
     - shared
     - One register stage for the pass-through bus, no reset

The corrector and the apply pass are separate because the verdict is final
only after the last parity position. A single pass would send miscorrected
bytes ahead of an uncorrectable flag, and a second read pass in the corrector
would take 248 cycles per codeword against 199 of arrival.

Budgets
-------

Throughput
~~~~~~~~~~

A full codeword is 248 bytes, 62 SerDes words or 199.3 core cycles. The four
lanes offer the solver one codeword per 49.8 cycles on average. The solver
takes one per 36 cycles (load, 32 iterations, unload), a load of 72%. The
bursts assumed carry at least 40 bytes of codeword, and consecutive bursts on
one lane are at least 160 bytes apart from the end of one to the start of the
next codeword. Four lanes of minimum bursts offer one codeword per 40.2
cycles, so the solver keeps up.

At W = 2 the Chien and Forney pass takes 124 cycles for a full codeword, and
the apply pass 62 cycles at four bytes a cycle. A slot is held for its arrival
(199 cycles), the wait for the solver (at most 4 x 36), the solve (36), the
Chien and Forney pass (124) and the apply pass (62), about 570 cycles or 2.9
codeword times, so eight slots per lane cover full and short bursts. A
codeword that finds its syndrome queue full keeps its slot and is delivered
uncorrected in order. A codeword that finds all eight slots full is dropped,
counted and marked in the output. No condition stops a lane.

Header latency
~~~~~~~~~~~~~~

The header must reach the ``hdr<n>`` pins within 16 core cycles of the
``rx<n>_clk`` edge that writes the word holding its last bit into the FIFO.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pointer synchronization and metastability
     - 3
   * - FIFO read
     - 1
   * - Half-rate phase wait
     - 1
   * - Delimiter search
     - 2
   * - Alignment and descrambling
     - 1
   * - HEC and ONU-ID check
     - 1
   * - Pipeline stage toward the north edge
     - 1
   * - Output register
     - 1
   * - Total, planned
     - 11

The delimiter search runs on the word before the header word, so its two
cycles overlap the wait for the header word in every case, including a
delimiter that exactly fills a word. The planned total leaves 5 cycles in hand.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - 30 ps and 5 ps
   * - ``rx0_clk`` to ``rx3_clk``
     - 3.215 ns
     - 10 ns
     - 100 ps and 5 ps

The clock names equal the port names. The rx clocks are asynchronous to
``core_clk`` and to each other. In mode ``shift`` ``scan_en`` and
``test_mode`` are 1, and every clock runs at 100 MHz from its own port. There
is no capture mode in the sign-off set.

Each domain has an active-low asynchronous reset port. Each passes through a
``reset_sync`` in its domain (asynchronous assertion, synchronous release) and
then one ordinary register, so the logic sees both edges of the reset on clock
edges and static timing checks them. All other flops have a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous one. The ready outputs
are gated by the synchronous reset. The rx domain's reset is also brought into
``core_clk`` through its own ``reset_sync`` and holds the lane's FIFO read
side, delimiter search and burst control. The header check and the lane's
back end keep running, so header events already decided and complete
codewords still come out during a lane reset.

Clock gates are instantiated through the ``clock_gate`` wrapper for the
syndrome accumulators, the solver's processing elements, the corrector's
locator registers, the bus stage's data and the configuration registers. The
wrapper's test enable is ``scan_en``.

Floorplan
---------

The die is a 2:1 rectangle with its long side east-west, sized so that the
routed design lands at 50% utilization, counted as the standard cells (taps
included, fill and decap excluded) and the macros over the core. The outline
is computed from the scan-swapped netlist plus taps and about 10% for the
clock tree and hold buffers.

The floorplan follows the data flow from south to north. Lanes 0 and 1 occupy
the two western columns and lanes 2 and 3 the two eastern ones, in pin order.
Each lane column holds its input stage, delimiter search, aligner, header
check and syndrome unit in its southern third, its four SRAMs in the middle
third, and its corrector and output stage in the northern third. The solver
is in the centre column between lanes 1 and 2, with its syndrome inputs on
its south side and its locator outputs on its north side. The descriptor
queue and configuration unit are at the north end of the centre column under
their pins.

The SRAM macros (8.36 x 28 um) have all pins on their west edge on M4 and
obstruct M1 to M4. Each lane's four macros stand in two facing pairs, one of
each pair mirrored, with their pin edges toward a channel of about 9 um that
holds the wrappers' registers and the SRAM inputs' hold buffers. The two pairs
are stacked, so each lane's SRAM group is about 26 um wide and 58 um tall.
Macros are placed by script from queries, on the placement grid, with halos
and soft blockages at the channel mouths.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``rx<n>_*`` under lane n, ``core_clk`` and ``core_rst_n`` in the
       centre, test pins
   * - North
     - ``out<n>_*`` and ``hdr<n>_*`` over lane n, ``desc_*`` and ``cfg_*``
       in the centre
   * - West
     - ``bus_in_*`` in the middle
   * - East
     - ``bus_out_*`` in the middle

The bus crosses the die on M6 over the macros, which leaves M5 and M7 free for
north-south traffic there, and uses M4 and M6 elsewhere. Its register stage is
placed near the centre.

Power
-----

The grid has rails on M1 and M2, a mesh on M5 (2.7 um pitch) and M6 (5.4 um)
with a macro grid that joins the SRAMs' M4 supply pins, and straps on M7
(5.4 um), M8 (10.8 um) and M9 (21.6 um). The M9 straps are the block's supply
pins, where the chip's grid lands. The static drop must stay within 2% of the
supply per rail with 0.5 mW per SRAM. In the chip the limit is shared between
the levels, because their drops add.

The drop analysis counts for each SRAM its Liberty power at the workload's
activity, about 5.5 mW from the energy of its clock pins, plus the 0.5 mW
above. A macro therefore draws about 6 mW in the analysis, and the drop is
conservative against the stated 0.5 mW per macro. The SRAM has a typical view
only, so its power and the drop are estimates. The grid's pitches come from a
solve of the grid's network on run 08's placed database, in which the worst
drop fell from 14.6 mV (VDD) and 14.8 mV (VSS) to 7.6 and 7.7 mV. The
current is largest in the channels between an SRAM pair, where the clock
buffers and the lane's logic sit under straps that the macros interrupt.

Clock trees
-----------

``core_clk`` has one tree from the south centre. Each SRAM clock pin is
driven by a clock gate of its own in the wrapper, and the wrapper's address
and data registers by two more. These four gates are lifted off the clock
before the tree is built and are then hung on the net that feeds the leaf
buffer of the register nearest to them, so that each gate takes a leaf
buffer's place and the macro pins and the wrapper's registers are balanced
with the flops around them. A gate that drives a macro pin (25 fF) or the 40
write registers is an ICGx8DC, and one that drives the six read address
registers an ICGx4, because an ICGx1 drives a macro pin at about 300 ps at
SS. Each ``rx<n>_clk`` has a small local tree under its lane's pins, which
reaches only the FIFO's write side.

Every clock port drives a BUFx8 placed just inside the die, because the
port's BUFx2 cannot drive the 60 to 90 um wire to the tree's root within the
clock slew limit of 60 ps at typical. After the tree is built, any branch
whose loads see more than 60 ps at SS has its loads beyond 30 um from the
driver moved to a repeater at their centroid. The tree builder left one
branch buffer 100 um from the leaf buffers that it drove (run 06).

The tree builder gives each of the other 233 clock gates a subtree of its own and
balances the gates against the ungated registers only coarsely. On run 08's
placement the gated groups arrived 375 to 450 ps after the port at SS and the
ungated registers 390 to 506 ps, a spread of 145 ps. The arrivals are
therefore balanced after the tree is built. The target is the 99.5th
percentile of the register arrivals at SS. A leaf branch more than 15 ps
later than the target is fed from its parent's input net, up to three levels
up. Every branch, and every group of registers on a net that also feeds
branches, that arrives early by one or more steps of 22 ps gets a chain of
BUFx4 delay buffers at its input, whose last buffer is a BUFx8 ahead of a
group of registers. A delay buffer behind which a branch ends more than half
a step late is taken out in the next round. Four rounds of this took run
09's placement from 96 ps to 41 ps at SS and from 63 ps to 33 ps at FF, with
about 480 delay buffers.

The balance rests on placement estimates, and routing moves the arrivals by
-24 to +6 ps depending on where a branch runs. Run 16's tree, balanced to
41.8 ps at SS on the placement, spread 53.2 ps when routed, against the
project's own 50 ps. The base revision's first post-route ECO round, and
the first round of its loop, therefore trim the tree on the routed
database's extracted parasitics, without derates, in two steps
(``flow/clock_trim.tcl``). A leaf group (the sinks of one leaf buffer or
clock gate) whose latest sink arrives more than 19 ps after the median sink
first loses the slowest buffer of the chain that clocks only that group,
where its earliest sink then stays within 38 ps of the latest sink of the
groups that keep their buffers.
Then each leaf driver whose earliest sink arrives more than 38 ps before the
tree's latest sink gets BUFx4 delay buffers at its input, as many as bring
it within 38 ps while its own latest sink stays at or before the tree's,
in two passes: a delay buffer loads its feed net less than the input that
it replaces, so the driver's untrimmed siblings arrive earlier.
Each delay buffer counts at its delay in the SS Liberty table for the slew
that the driver's input has on the routed extraction: 27.7 ps at 10 ps of
slew and 52 ps at 98 ps, for a 5.8 fF clock gate input. Neither step
touches a group whose clock path runs through a net or pin added in the
same round, which timing reads without its routed wire: the first round
leaves such a group to the loop's first round, and that round leaves it as
it is.

Before the trim, the same round repairs the routed clock slew
(``flow/clock_slew.tcl``). Sign-off holds register and SRAM clock pins to
60 ps at TT, and run 17's base missed it on 26 pins (67.2 ps at TT) behind
one SRAM wrapper's write request gate, an ICGx8DC that drives 41 registers,
and one descriptor queue leaf. The ECO revision may not change the tree,
yet one of its rounds resized a clock gate whose output stood at 111 ps at
SS. The repair therefore holds register and SRAM clock pins to 58 ps at SS
(TT read 0.90 to 0.94 times SS on the failing pins) and the tree's own
pins to 85 ps, by the next size of the driver or, where there is none, a
BUFx16f leaf buffer for its loads, and the ECO revision's rounds only list
a slow clock driver. On run 17's base this made 18 changes and left no
register clock pin over 58 ps at SS on estimated wires.

A leaf buffer at the centre of its loads shortens no wire. In run 24's
base one of them took the 22 loads of a repeater over lane 2's SRAM gates,
spread over 81 um of half-perimeter, and its net routed at 130 ps, or
110.9 ps once the buffer had its largest size. That is within the base's
120 ps but over the ECO revision's 90 ps, on a tree that the ECO may not
change. Loads spread over more than 40 um of half-perimeter (twice the box
of the 40 registers behind an SRAM gate, which one buffer drives at 58 to
65 ps) are therefore split in two along the longer side, each half with a
leaf buffer of its own. A leaf buffer of the repair that is still over its
limit at its largest size, which the loop's first round reads on the routed
wires, keeps one half of its loads and gives the other half to a new leaf
buffer on the same input net, so the tree keeps its depth. A net that the
repair has made or split is not read again in the same round, because its
routed parasitics no longer hold.

Implementation
--------------

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage
with a checkpoint, driven by make. Flops and clock buffers are LVT, and logic
is LVT with SLVT allowed in repair up to 25% of cells. Flops are swapped to
SDFH scan flops before placement and stitched by location into 16 chains: 12
on ``core_clk`` and one per rx domain, none crossing a domain or ending on a
synchronizer's first stage. The late ECO (10 ps hold uncertainty, 90 ps
transition) is prepared in the base flow: hold is repaired with margin at the
fast corner, most transitions are kept well under 120 ps, and placement leaves
room near flops for hold buffers.

RTL freeze
----------

The RTL is frozen at commit 4596703. The first full pass to GDS (run 07)
was built from it, and its equivalence and RTL checks compare the layout
with it. From this commit on, an RTL change needs a reason from a report, a
review finding or a failing test, and its commit message cites it. The
outline (311.04 x 155.52 um) is fixed with the RTL.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Reason
     - Change
   * - Testbench run ``windows``: a delimiter in the first word after a
       silent descriptor's window, and one in the first word after a burst
       during which the next window passed, were missed by the lane and found
       by the reference model (10 cases on four lanes).
     - ``burst_ctrl`` searches every word outside a burst and checks the
       window when the search ends, against the head of that cycle. The word
       read while a missed descriptor leaves the queue is then judged for the
       next one. The ``HUNT`` state is removed.
   * - Power report of release 1.0 (run 13, estimate): 134.4 mW on the
       sustained workload, of which 88.2 mW is the energy of the 16 SRAMs'
       clock pins, which took ``core_clk`` on every cycle.
     - ``sram_64x64_2p`` gates the macro's write and read clocks, each by
       its registered enable, and loads its address and data registers
       only with a request (release 1.1). The wrapper takes ``scan_en`` as
       the gates' test enable. Its timing at the ports of ``slot_buffer`` is
       unchanged.
   * - Power report of release 1.0 (run 14, estimate): the delimiter
       search draws 4.55 mW, 3.47 mW of it in correlators that compared
       every word with the pattern inside a burst too. The apply pass's
       word queue shifted on every cycle.
     - ``delim_search`` loads its window and hit registers through a clock
       gate that opens only for a word that the lane searches, and
       ``lane_out`` shifts its three-stage word queue through a gate that
       opens only while a valid entry enters or moves (release 1.1).
   * - Unit bench ``lane_events_tb``, run ``reset_header``: a lane reset
       that fell 4.1 to 7.1 ns after the header word's capture closed the
       burst with an abort marker and counted the dropped codeword, but gave
       no header event (108 of 968 trials on four lanes).
     - ``hdr_check`` is reset by ``core_rst`` alone and takes the header
       word only in a cycle in which ``slot_buffer`` takes payload, so the
       header, missed and counter events that the lane has decided before
       its reset come out whole.
   * - Unit bench ``lane_events_tb``, run ``tolerance_write``: TOLERANCE
       written from 8 to 0 or 1 during a hunt, 0 to 12 words before the
       target, retired a descriptor whose delimiter lay on the target word as
       missed (109 of 376 trials).
     - ``burst_ctrl`` registers TOLERANCE together with the window offset
       that it forms, and compares the offset with that copy.
   * - Unit bench ``lane_events_tb``, runs ``delimiter_write`` and
       ``threshold_write``: a DELIMITER or THRESHOLD write between the two
       halves of a word's search judged the word by both settings, so a
       delimiter that either setting finds was missed, or found at a
       position that neither gives (4 of 184 trials each).
     - ``delim_search`` loads DELIMITER and THRESHOLD with each word and
       uses that copy for both halves.

Sizing
------

The correction width W, the positions per cycle of the Chien and Forney pass,
is the sizing parameter, allowed from 2 to 4. The first synthesis gave about
118,000 cells in the flat netlist at W = 2, against a first estimate of
65,400 and the customer's figure of about 53,000. W therefore stays at 2, and
the planned size is corrected to the synthesized figures below. Nothing was
removed from the function to reach a size, and nothing was added.

.. list-table:: Planned size by unit, W = 2 (run 01, cells before flattening)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells in all
     - First estimate
   * - ``chien_forney``
     - 4
     - 30,119
     - 16,000
   * - ``kes_solver`` with 49 ``kes_pe``
     - 1
     - 22,285
     - 15,000
   * - ``rs_syndrome``
     - 4
     - 17,424
     - 8,000
   * - ``delim_search``
     - 4
     - 11,584
     - 7,200
   * - ``cfg_unit``
     - 1
     - 7,674
     - 2,500
   * - ``slot_buffer`` with its SRAM wrappers
     - 4
     - 8,976
     - 2,400
   * - ``lane_out``
     - 4
     - 6,071
     - 2,400
   * - ``rx_fifo``
     - 4
     - 5,764
     - 2,800
   * - ``desc_queue``
     - 1
     - 5,738
     - 2,000
   * - ``burst_ctrl``, ``burst_align``, ``descrambler``, ``hdr_check``
     - 4 each
     - 8,284
     - 6,800
   * - ``bus_stage``
     - 1
     - 518
     - 300
   * - Lane and top glue, synchronizers, clock gates
     - 
     - 670
     - 
   * - Total
     - 
     - 125,107
     - 65,400

The solver's processing elements, the syndrome units and the correctors hold
most of the difference. Their GF(2^8) multipliers, about 80 gates each in
ASAP7's two-input cells, and the 16,000 flops of register state that the plan
itself requires (syndrome queues, locator buffers, error lists, counters and
descriptor queues) were underestimated by the plan. The outline is sized from
these figures.
