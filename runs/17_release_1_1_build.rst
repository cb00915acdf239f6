Run 17: first clean build of release 1.1, both revisions
=========================================================

Run 17 was ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
(a link to a new folder under ``/var/cache``) in a scratch checkout of
a32ad4d, on eight threads for the base revision and twelve for the ECO
revision. a32ad4d adds to run 16's RTL and flow (b592ef7) the routed clock
trim in the base's first post-route round and the base's later rounds as a
loop (``flow/eco_loop.sh``). Both layouts were built through their final
stages. The sign-off parts of that first start failed for two faults of the
project's own scripts (see "First start of the sign-off parts"), which
c8209ae fixes; ``make signoff SIGNOFF_ARGS=--record`` was then started again
in the same checkout and build folder at c8209ae. c8209ae changes no
stage's inputs, so no stage ran again, and only the sign-off parts ran.

Verdicts: the base revision's sign-off failed on one check (``clocks``:
clock slew at TT), and the ECO revision's failed on ``frozen`` (one clock
gate resized by the ECO) and on the same clock slew. Every other check of
both passed. Release 1.1 is therefore not declared, and ``signoff run
--release`` was not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - about 300
     - 115,145 cells, as in run 16
   * - Floorplan, power grid
     - 11, 92
     - 311.04 x 155.52 um, held by the floorplan script
   * - Global placement, placement
     - 1,131, 992
     - 
   * - Clock tree
     - 1,748
     - the same tree as run 16: 870 delay buffers, 8,935 hold buffers
       (4.5% of cell area), setup +0.8 ps at SS, hold -20.6 ps at FF
   * - Global route
     - 1,044
     - no overflow, setup +0.1 ps at SS, hold +12.0 ps at FF
   * - Detailed route
     - 1,491
     - 0 markers
   * - Base, first post-route round (with the clock trim)
     - 1,297
     - see the table of rounds
   * - Base, loop round 1
     - 1,201
     - met: setup +2.0 ps at SS, hold +3.0 ps at FF
   * - Base, final
     - 223
     - 
   * - ECO revision, rounds 1 and 2
     - 1,078, 1,159
     - see the table of rounds
   * - ECO revision, loop round 1
     - 1,115
     - met: setup +2.1 ps at SS, hold +3.0 ps at FF, no slew miss
   * - ECO revision, final
     - 192
     - 

Routed clock trim
-----------------

Before the run, ``flow/clock_trim.tcl`` was tried on run 16's routed
database (an ECO round on six threads outside make, in a folder of its own):
the estimated skew at SS fell from 53.2 to 44.4 ps with 138 delay buffers,
and once routed the round gave 39.9 ps at SS and 32.3 ps at FF (the same
measure as ``tests/own/clock_skew.tcl``). A second round on that result met
setup (+2.6 ps) and hold (+3.0 ps), which is why the base's later rounds
became a loop. A first form of the tree stage's balance that rounded to the
nearest delay step instead of down was tried on run 16's placement and
left the tree worse (420.5 to 494.0 ps at SS, 1,172 delay buffers, 37 taken
out again), so it was not kept.

In run 17 the first round's trim read the routed tree at 430.1 to 482.7 ps
at SS (52.7 ps, without derates) and put in 131 delay buffers in two passes
(116 and 15).

.. list-table:: ``core_clk`` insertion delay and skew at the registers and SRAM clock pins
   :header-rows: 1

   * - 
     - Before (tree stage, placement estimate)
     - Routed, before the trim
     - Base final (own check)
   * - SS
     - 434.1 to 473.2 ps, mean 453.2, spread 39.2
     - 430.1 to 482.7 ps, 52.7
     - 442.7 to 483.4 ps, mean 459.9, skew 40.7 (limit 50)
   * - FF
     - 258.5 to 287.9 ps, mean 275.2, spread 29.5
     - not read
     - 252.7 to 284.5 ps, skew 31.9 (limit 50)

Sign-off gave 40.6 ps of ``core_clk`` skew, a mean latency of 450.1 ps at
SS, and port-register skew of 15.0 ps at SS, 13.2 at TT and 12.6 at FF
(limit 50), so ``port_skew`` passed at every corner in both modes. The SRAM
clock pins arrived at 442.9 to 471.0 ps at SS and the wrappers' request
registers at 443.8 to 476.7 ps, inside the registers' range. Release 1.0
(run 13) had 43.6 ps at SS, 40.7 ps at FF and a mean of 410.8 ps at SS: the
tree is about 40 ps deeper, from the wrapper gates' and the gated search's
subtrees that the balance lifts to the registers' depth.

Post-route rounds
-----------------

``reports/eco_rounds.rpt`` of the base::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers
    1     5_3_eco                -11.8      -4.6       6.0        0/0     186        2      0       322        0
    2     5_4_eco_round1           2.0       3.0      12.3        0/0      38        1      0        78        0
    met after 5_4_eco_round1, 5_4_eco.odb is 5_4_eco_round1.odb

and of the ECO revision::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers
    1     5_3_eco                -11.8       2.2       8.7        9/0     923      255     73      2494        0
    2     5_4_eco                  2.1       3.0       8.7        7/0     101       23      0       238        0
    3     5_5_eco_round1           2.1       3.0       8.7        0/0      22        1      0        39        0
    met after 5_5_eco_round1, 5_5_eco.odb is 5_5_eco_round1.odb

Both loops met in their first round. The base's first round started at
-2.3 ps at SS on the routed database and ended at -11.8 ps: in run 16's
first round the same kind of path lost 39 ps to a buffer that
``repair_design`` put on a long net for its 10 ps slew margin
(``wire45207``, on the net from ``place26417`` to ``place26414`` in the
fan-out of ``cfg_pattern[16]_reg``), whose routed wire was slower than its
estimate. The next round repaired it by sizing.

Base revision
-------------

``SIGNOFF FAIL bettong_fec (not signed off): 27 passed; failed: clocks``.

- Setup +2.0 ps at SS (release 1.0: +3.9), hold +3.0 ps at FF (+1.8), hold
  +5.7 ps at TT and +12.3 ps at SS; shift mode alike for hold.
- Transitions at most 111.5 ps at SS (limit 120), 0 pins over.
- ``clocks`` failed: clock slew at TT 67.2 ps against 60 ps in both modes,
  26 of 19,209 clock pins over. 23 are the write address and data
  registers of one SRAM wrapper (``u_lane2.u_slots.g_macro[0].u_sram``),
  whose write request gate (an ICGx8DC) drives 41 registers up to 27.8 um
  away with 74.6 ps at SS; three are descriptor queue entries
  (``u_desc.g_lane[0].entry[173]`` and two more) behind a BUFx12f that
  drives 15 registers up to 46.2 um away (70.5 ps at SS). The flow checks
  clock pins only against the 120 ps transition limit at SS and FF, so it
  did not see them. The tree stage's branch split moves only loads beyond
  30 um, which the first net does not have.
- Power 48.53 mW on the sustained workload (estimate; goal at most 67),
  static drop 0.39% (VDD) and 0.42% (VSS) (estimate), DRC, LVS and routing
  clean, 0 of 139,477 nets open.
- Own checks on the final database passed (outline 51.90% routed, pins,
  pin order, SLVT share, hold buffers, clock skew above), as did the
  four-state simulation and the scan shift simulation of all 16 chains.

Release 1.0's thinnest paths, timed by ``flow/named_paths.tcl`` on the
base's final database and SPEF (flow constraints):

- setup at SS, ``cfg_pattern[16]_reg`` to
  ``u_lane0.u_search.second_hits[6]_reg``: +2.0 ps (release 1.0: +3.9 ps
  from ``cfg_pattern[26]_reg`` to ``u_lane0.u_search.first_hits[0]_reg``),
  still the worst setup path of the block;
- hold at FF from ``scan_in[13]`` (now to
  ``u_lane1.u_fifo.read_reset_sync.meta_reg``): +51.2 ps (release 1.0:
  +1.8 ps).

ECO revision
------------

``frozen`` failed, 4 of 5 items: ``clock_tree``, one change,
``u_lane3.u_corrector.hold_gate.gate`` resized from ICGx1 to ICGx2 by the
first round's clock driver upsizing, which the 90 ps transition limit set
off (its output stood at 111 ps at SS in the base). ``clocks`` failed on
the base's clock slew at TT (67.3 ps, the same 26 pins). ``size``,
``design``, ``structure``, ``bench``, ``coverage``, ``crossings``,
``equiv``, ``mutants``, ``gatesim``, ``placement``, ``macros``, ``rtl``,
``power``, ``electrical``, ``parasitics``, ``slack``, ``corners``,
``constrained`` and ``sdc`` passed. ``ir`` passed. The ``routing`` check, and so the
command's verdict line, was still running when this record was written,
and the stop that landed it ended the run.

- Flow figures of the final round: setup +2.1 ps at SS, hold +3.0 ps at
  FF (release 1.0: +2.2 / +3.1), no pin over the 90 ps limit.
- ECO bounds (own check ``eco_targets``, first start, same databases):
  1,046 added and 277 resized, 0.91% of the base's 145,867 instances
  (at most 4%), 73 moved (0.05%, at most 2%), the 16 SRAMs in place, SLVT
  0.66%, hold buffers 4.81% of cell area.


Power
-----

Sign-off's power of the base revision on the sustained workload was
48.53 mW (estimate), against 134.36 mW for release 1.0 (run 14, the
rebuild of 51d11b3 on this machine) and 48.32 mW in run 16.

.. list-table:: Power by group, sustained workload (estimate)
   :header-rows: 1

   * - Group, mW
     - Release 1.0 (run 14)
     - Release 1.1, base (run 17)
   * - SRAM clock pins
     - 88.18
     - 5.99
   * - SRAM specification
     - 8.00
     - 8.00
   * - Clock tree
     - 8.82
     - 9.22
   * - Registers
     - 11.98
     - 10.98
   * - Combinational logic
     - 17.38
     - 14.34
   * - Total
     - 134.36
     - 48.53

The ECO revision's power table from the same sign-off run (summed by
``flow/power_breakdown.py`` from the run's ``instances.tsv``, since the
run's ``report.json`` was not yet written) gives 48.58 mW (estimate): the
same groups within 0.06 mW, with 14.40 mW of combinational logic for its
added buffers.

``make power-breakdown`` of the base revision, by unit::

    Unit                 SRAM  clock  registers   logic   total      %
    -----------------  ------  -----  ---------  ------  ------  -----
    front end           0.000  2.014      2.652   2.257   6.923   14.3
    syndrome            0.000  0.699      1.722   4.021   6.442   13.3
    slot buffer logic   0.000  1.545      1.374   0.354   3.274    6.7
    slot buffer SRAMs  13.987  0.000      0.000   0.000  13.987   28.8
    Chien and Forney    0.000  2.405      2.673   2.561   7.639   15.7
    output              0.000  0.819      0.898   0.339   2.057    4.2
    four lanes         13.987  7.483      9.320   9.532  40.322   83.1
    solver              0.000  0.623      0.933   2.176   3.733    7.7
    configuration       0.000  0.756      0.213   0.016   0.985    2.0
    descriptor queue    0.000  0.196      0.071   0.017   0.284    0.6
    bus stage           0.000  0.152      0.438   2.594   3.184    6.6
    rest                0.000  0.008      0.004   0.005   0.017    0.0
    total              13.987  9.218     10.979  14.340  48.525  100.0

First start of the sign-off parts
---------------------------------

At a32ad4d the two revisions' sign-off parts ran side by side, as in run
13. Two faults stopped them:

- The ECO revision's sign-off command was killed by the kernel for want of
  memory (12.5 GB of its own beside the base's 9.6 GB and both commands'
  timing sessions, 47 GB in all). c8209ae makes the two commands take turns
  through a lock while the other parts still overlap.
- The four-state simulation failed with no model for ICGx2, ICGx4 and
  ICGx8DC, the sizes that the tree stage and the ECO give the clock gates;
  the scan shift simulation would have failed to compile for the same
  reason. c8209ae generates a module for each size from the ICGx1 model
  (``tests/own/icg_sizes.sh``, seen to fail on a name it cannot serve).

The first start was stopped by hand once both faults were known, during
the base's sign-off command; its results are not used.

.. image:: 17_base_final.png
   :width: 640

Not run or not made
-------------------

- ``signoff run --release`` on either revision, since neither passed.
- The release 1.0 ECO revision's power breakdown (no database of it on
  this machine).
- The base's hand-off views (GDS, LEF, Liberty at SS and FF, netlist,
  SPEF, SDC of both modes) were written and each read back with PASS
  (``make handoff`` inside ``signoff-base``); its LEF keeps the 1,183
  signal pins and the outline. The ECO revision's views: not made, because the ECO part's later steps (own
  checks, margins, scan shift simulation, views and picture) were still
  queued behind its sign-off command at the stop.

Next
----

- Clock slew: ``flow/clock_slew.tcl``, in the base's first post-route
  round before the trim, holds register and SRAM clock pins to 58 ps at SS
  and the tree's own pins to 85 ps, by the next size of the driver or a
  BUFx16f leaf buffer for its loads, and the ECO revision's rounds no
  longer resize clock drivers. It was tried on this run's routed base
  outside make, through the round's timing repair (setup +2.2 ps on
  estimated wires for the changed nets, 39 hold buffers), and stopped
  before the detailed route: 18 changes in three passes (eight
  leaf buffers behind the wrapper gates and one for the descriptor queue
  leaf, nine drivers sized up, among them the clock gate that the ECO
  revision had resized), no register clock pin over 58 ps at SS on
  estimated wires, and the trim then took the tree from 65.1 ps (the new
  leaf buffers' groups and the sized-up drivers' groups moved) to 45.3 ps
  estimated, with 144 delay buffers. Nothing of it has been routed yet.
- Then a clean build of both revisions and the release runs.
