Run 18: release 1.1, both revisions rebuilt and signed off
==========================================================

Run 18 was ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
(a link to a new folder under ``/var/cache``) in a scratch checkout of
8c7f3d6, on eight threads for the base revision and twelve for the ECO
revision. 8c7f3d6 adds to run 17's flow the clock slew repair of the base's
first post-route round (``flow/clock_slew.tcl``, cf76e21) and keeps the ECO
revision's rounds off the clock tree.

The build was first started as ``make signoff SIGNOFF_ARGS="--record
--release"``. Before its sign-off parts began, a separate try showed that
``signoff`` refuses the two flags together ("CI and releases compare
figures with the record; write it in a run of your own"), so that start was
stopped three minutes into the ECO revision's first round, and ``make
signoff SIGNOFF_ARGS=--record`` was started in the same checkout and build
folder. Every base stage was up to date by content, so none ran again; the
ECO revision's rounds and every sign-off part ran in the second start.

Verdicts: ``SIGNOFF PASS`` for the base revision (28 checks passed) and
for the ECO revision (29 passed, ``frozen`` included), power 48.53 and
48.60 mW (estimate, goal at most 67). The project's own clock skew check
failed on the ECO revision: 53.8 ps at SS against its own 50 ps (32.8 ps
at FF). ``signoff run --release`` was not run (see the end), so release 1.1
is not declared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - about 300
     - 115,145 cells, as in runs 16 and 17
   * - Floorplan, power grid
     - 11, 99
     - 311.04 x 155.52 um, held by the floorplan script
   * - Global placement, placement
     - 1,138, 1,131
     - 
   * - Clock tree
     - 1,710
     - as in run 17: 8,935 hold buffers (4.5% of cell area), setup +0.8 ps
       at SS, hold -20.6 ps at FF
   * - Global route
     - 1,134
     - no overflow, setup +0.1 ps at SS, hold +12.0 ps at FF
   * - Detailed route
     - 1,411
     - 0 markers
   * - Base, first post-route round (clock slew repair and trim)
     - 1,252
     - see the table of rounds
   * - Base, loop round 1
     - 1,147
     - met: setup +2.3 ps at SS, hold +3.0 ps at FF
   * - Base, final
     - 190
     - 
   * - ECO revision, rounds 1 and 2
     - 2,362, 1,072
     - see the table of rounds; the first round's detailed route ran its
       16 iterations and left 184 markers, which the second round cleared
   * - ECO revision, loop rounds 1 and 2
     - 988, 936
     - round 1 missed setup (-2.6 ps at SS), round 2 met: setup +0.2 ps at
       SS, hold +3.0 ps at FF, no slew miss
   * - ECO revision, final
     - 182
     - 

The base stages up to the clock tree ran beside a rebuild of release 1.0's
ECO revision on twelve threads (see "Release 1.0's ECO revision" below),
which stopped before this run's detailed route, so their times are not
comparable with run 17's. Their results equal run 17's.

Clock slew repair and trim
--------------------------

The base's first post-route round ran ``flow/clock_slew.tcl`` on the routed
database before the trim. In three passes it made 20 changes: nine BUFx16f
leaf buffers (``clkbuf_slew_0`` to ``_8``) for the 40 loads of nine SRAM
wrappers' ICGx8DC write request gates, whose worst register clock pin read
58.2 to 73.8 ps at SS; two more (``_9``, ``_10``) for the descriptor queue's
two crowded leaves; the clock gate ``u_lane3.u_corrector.hold_gate.gate``
sized from ICGx1 to ICGx2 (its output 111.2 ps at SS); four BUFx8 leaf
drivers sized to BUFx10; and the two descriptor queue leaf drivers sized from
BUFx12f to BUFx16f and then BUFx24. The trim then read the routed tree at
417.6 to 482.9 ps at SS (65.3 ps, without derates) and put in 133 and then
17 delay buffers (45.2 ps after its first pass).

On the first round's routed database and SPEF, outside make, the register
clock pins read at most 60.4 ps at SS, 63 of 19,225 over 55 ps (a
throw-away OpenSTA script, not committed). Sign-off's clock slew at TT on
the final database is 51.0 ps at worst (limit 60), 0 of 19,209 pins over;
run 17 had 67.2 ps on 26 pins.

.. list-table:: ``core_clk`` insertion delay and skew at the registers and SRAM clock pins
   :header-rows: 1

   * - 
     - Tree stage (placement estimate)
     - Base final, own check (routed)
     - Release 1.0 (run 13), own check
   * - SS
     - 434.1 to 473.2 ps, mean 453.2, spread 39.2
     - 443.0 to 491.8 ps, mean 460.1, skew 48.8 (limit 50)
     - skew 43.6
   * - FF
     - 258.5 to 287.9 ps, mean 275.2, spread 29.5
     - 255.6 to 289.7 ps, mean 269.6, skew 34.1 (limit 50)
     - skew 40.7

The latest pin at SS is ``u_desc.g_lane[0].entry[173]_reg/CLK``, behind
the descriptor queue leaf that the slew repair split: its new leaf buffer
adds its own delay, which the trim, run after it, can balance only by
delaying the other branches, and it stopped within its 40 ps band. The
skew at SS rose from run 17's 40.7 ps to 48.8 ps, inside the project's
50 ps. Sign-off gave 47.9 ps of ``core_clk`` skew, a mean latency of 450.2
ps at SS, and port-register skew of 19.2 ps at SS, 18.0 at TT and 18.0 at
FF (limit 50): ``port_skew`` passed at every corner in both modes.

Post-route rounds
-----------------

``reports/eco_rounds.rpt`` of the base::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers
    1     5_3_eco                -12.8      -9.6       0.0        0/0     208        8      6       356        0
    2     5_4_eco_round1           2.3       3.0      12.4        0/0      54        2      0       111        0
    met after 5_4_eco_round1, 5_4_eco.odb is 5_4_eco_round1.odb

and of the ECO revision::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers
    1     5_3_eco                 -9.0      -3.8      10.4       31/0     926      240     68      2421      184
    2     5_4_eco                 -5.0       3.0      12.0        4/0     229       31      4       498        0
    3     5_5_eco_round1          -2.6       3.0      12.0        1/0      17        2      0        32        0
    4     5_5_eco_round2           0.2       3.0      12.0        0/0       2        0      0         3        0
    met after 5_5_eco_round2, 5_5_eco.odb is 5_5_eco_round2.odb

The ECO revision's last round is ``flow/eco_loop.sh``, which repeats until
setup, hold and slew are met or stops naming the worst setup path: here its
first round missed setup by 2.6 ps and its second met it. The ECO
revision's first detailed route stayed at 184 markers (68 shorts, 41
spacing, 31 end-of-line keep-out and others) from its fourth to its
sixteenth iteration; the second round's router, in a session of its own,
left none.

Base revision
-------------

``SIGNOFF PASS bettong_fec: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

- Setup +2.3 ps at SS (release 1.0: +3.9), hold +3.0 ps at FF (release 1.0:
  +1.8), hold +5.8 ps at TT and +12.4 ps at SS; shift mode alike for hold.
- Transitions at most 107.5 ps at SS (limit 120), 0 pins over; clock slew
  at TT 51.0 ps (limit 60).
- Power 48.53 mW on the sustained workload (estimate; goal at most 67),
  static drop 0.39% (VDD) and 0.42% (VSS) (estimate), DRC, LVS and routing
  clean, 0 of 139,513 nets open, 51.91% of the core used.
- Own checks on the final database passed (outline, pins, pin order, SLVT
  share, hold buffers, clock skew above), as did the four-state simulation
  and the scan shift simulation of all 16 chains.

Release 1.0's thinnest paths, timed by ``make named-paths`` on the base's
final database and SPEF (flow constraints)::

    setup at SS, pattern to hit registers    cfg_pattern[16]_reg to u_lane0.u_search.second_hits[6]_reg, slack +10.8 ps
    hold at FF, from scan_in[13]             scan_in[13] to u_lane1.u_fifo.read_reset_sync.meta_reg, slack +50.9 ps

Release 1.0 had +3.9 ps on the first (from ``cfg_pattern[26]_reg`` to
``u_lane0.u_search.first_hits[0]_reg``) and +1.8 ps on the second.

ECO revision
------------

``SIGNOFF PASS bettong_fec_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``.

- Setup +0.2 ps at SS (release 1.0: +2.2), hold +3.0 ps at FF (release
  1.0: +3.1), +7.5 ps at TT and +12.0 ps at SS.
- Transitions at most 87.3 ps at SS on ``cfg_out_data[2]`` (limit 90);
  clock slew 48.5 ps at TT (limit 60).
- ``frozen``: pins, pin order, outline, logic and clock tree unchanged.
- Power 48.60 mW (estimate), static drop 0.39% and 0.42% (estimate), 0 of
  140,687 nets open, 52.12% of the core used, port skew 20.0 ps.
- ECO bounds (``make eco-own``): 1,444 added or resized, 0.99% of the
  base's 145,905 instances (at most 4%), 72 moved (0.05%, at most 2%), the
  16 SRAMs in place, SLVT 0.65%, hold buffers 4.80% of cell area.
- Own clock skew check: FAIL at SS, 53.8 ps (438.3 to 492.1 ps; earliest
  ``bus_out_valid_reg/CLK``, latest ``u_desc.g_lane[0].entry[173]_reg/CLK``),
  PASS at FF, 32.8 ps. Sign-off read 51.2 ps. The ECO keeps the tree, so
  the change comes from the rounds' new cells and rerouted wires beside it;
  its cause was not read in this session.
- Hand-off views of the ECO revision were written and read back
  (``make handoff-eco``, started outside ``make signoff`` beside the sign-off command).
- ``make signoff`` itself ran on after this record was written: its log
  ends at 12:33 with ``signoff-eco: failed: own-final`` and ``signoff:
  failed: eco``, so the run as a whole failed on the ECO revision's own
  clock skew check. The ECO part's other steps passed there: the own
  checks other than clock skew, the four-state simulation (500 cycles),
  ``make eco-own``, the base's margins under the ECO constraints
  (``make eco-margins``), the scan shift simulation of all 16 chains and
  the hand-off views (written a second time and read back). An earlier
  version of this record said that these steps had been ended by the
  session's stop; the build folder's log shows that they were not.

Power
-----

Sign-off's power of the base revision on the sustained workload is
48.53 mW (estimate), against release 1.0's 134.36 mW (run 14, the rebuild
of 51d11b3 on this machine). Figures rest on the SRAM's typical-only view
and are estimates.

.. list-table:: Power by group, sustained workload (estimate)
   :header-rows: 1

   * - Group, mW
     - Release 1.0, base (run 14)
     - Release 1.0, ECO revision (stand-in, below)
     - Release 1.1, base (run 18)
   * - SRAM clock pins
     - 88.18
     - 88.18
     - 5.99
   * - SRAM specification
     - 8.00
     - 8.00
     - 8.00
   * - Clock tree
     - 8.82
     - 8.82
     - 9.22
   * - Registers
     - 11.98
     - 11.98
     - 10.98
   * - Combinational logic
     - 17.38
     - 17.43
     - 14.34
   * - Total
     - 134.36
     - 134.41
     - 48.53

``make power-breakdown`` of the base revision, by unit::

    Unit                 SRAM  clock  registers   logic   total      %
    -----------------  ------  -----  ---------  ------  ------  -----
    front end           0.000  2.016      2.652   2.257   6.924   14.3
      alignment         0.000  0.039      0.025   0.001   0.066    0.1
      descrambler       0.000  0.408      0.513   0.577   1.497    3.1
    syndrome            0.000  0.699      1.722   4.022   6.443   13.3
    slot buffer logic   0.000  1.537      1.374   0.354   3.265    6.7
    slot buffer SRAMs  13.987  0.000      0.000   0.000  13.987   28.8
    Chien and Forney    0.000  2.412      2.673   2.561   7.646   15.8
    output              0.000  0.818      0.898   0.339   2.056    4.2
    four lanes         13.987  7.483      9.319   9.533  40.322   83.1
    solver              0.000  0.624      0.933   2.176   3.733    7.7
    configuration       0.000  0.759      0.213   0.016   0.988    2.0
    descriptor queue    0.000  0.196      0.071   0.017   0.284    0.6
    bus stage           0.000  0.152      0.438   2.594   3.184    6.6
    rest                0.000  0.008      0.004   0.005   0.017    0.0
    unplaced            0.000  0.000      0.000   0.000   0.000    0.0
    total              13.987  9.221     10.978  14.341  48.527  100.0

Release 1.0's ECO revision
--------------------------

Release 1.0 does not rebuild to its signed-off layout on this machine (run
14), so no database of its ECO revision was here. As a stand-in, release
1.0's ECO flow was run at 51d11b3 (``make`` of ``build/flow_eco/6_final.odb``,
with the base's final database and SPEF marked up to date by ``make -o``) on
run 14's base final database, the one its base breakdown was made from, in
that checkout's own build folder, on twelve threads. Its three rounds ended
at setup -2.7, -4.8 and +0.9 ps at SS and hold +0.2, +2.7 and +3.1 ps at FF
(flow, extracted), with 131 markers after the first round and none after
the second. ``signoff run signoff/bettong_fec_eco.toml --only power`` at
51d11b3 gave 134.41 mW (run 13's release figure: 134.38 mW), and
``flow/power_breakdown.py`` of this commit split it::

    Group                                                   mW      %
    -------------------------------------------------  -------  -----
    SRAM clock pins (16 macros, Liberty)                88.184   65.6
      of which leakage                                   2.062    1.5
    SRAM specification (0.5 mW per fakeregfile_64x64)    8.000    6.0
    clock tree                                           8.818    6.6
    registers                                           11.979    8.9
    combinational logic                                 17.430   13.0
    total                                              134.411  100.0

    Unit                 SRAM  clock  registers   logic    total      %
    -----------------  ------  -----  ---------  ------  -------  -----
    front end           0.000  1.821      3.027   4.828    9.676    7.2
    syndrome            0.000  0.671      1.720   4.115    6.506    4.8
    slot buffer logic   0.000  1.441      1.497   0.831    3.769    2.8
    slot buffer SRAMs  96.184  0.000      0.000   0.000   96.184   71.6
    Chien and Forney    0.000  2.416      2.672   2.546    7.634    5.7
    output              0.000  0.893      1.397   0.335    2.625    2.0
    solver              0.000  0.573      0.939   2.157    3.669    2.7
    configuration       0.000  0.657      0.215   0.014    0.886    0.7
    descriptor queue    0.000  0.190      0.070   0.012    0.272    0.2
    bus stage           0.000  0.145      0.436   2.582    3.164    2.4
    total              96.184  8.818     11.979  17.430  134.411  100.0

It names the same consumers after the SRAMs as the base's breakdown: the
front end, the Chien and Forney units and the syndrome units, within
0.05 mW each, the ECO's added buffers in the combinational logic.

Hand-off views and abstracts
----------------------------

The base's views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of
both modes) were written by ``make handoff`` inside ``signoff-base`` and
each read back with PASS; the LEF keeps the outline and the 1,183 signal
pins. ``make lib-arcs`` (``flow/lib_arcs.py``, 7a6b89f) compared run 17's
Liberty views with release 1.0's views, written at 51d11b3 from run 14's
base final database: the same 1,185 pins and 1,730 arcs (544 hold, 549
setup, 627 clock-to-output, five minimum and five maximum clock tree path
arcs) at SS and at FF. It was seen to fail on a copy with one setup arc
changed and on a truncated view.
The same comparison on this run's base views (the rule from 7a6b89f, run
from the main checkout against this build's ``handoff`` folder) gave the
same pins and arcs at SS and FF: release 1.1 adds no timing arc to the
abstract.

.. image:: 18_base_final.png
   :width: 640

Not run or not made
-------------------

- ``signoff run --release`` on either revision. ``signoff`` refuses
  ``--release`` beside ``--record``, and the two release runs, which take
  about 40 minutes each and cannot run side by side for want of memory,
  did not fit into this session after the recorded run. They are the next
  step, on this build and the commit that records its figures.
- The slew figure at SS on the first round's routed database comes from
  a script that is not in the repository.

Release runs
------------

In the next session, on this run's build folder (which survived) and at
a1a2b9d, the commit that records this run's figures, one after the other
(they cannot run side by side for want of memory):

- ``signoff run signoff/bettong_fec.toml --release``: ``SIGNOFF PASS
  bettong_fec: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults`` (41 minutes), the record check included (17 of 17
  figures as recorded).
- ``signoff run signoff/bettong_fec_eco.toml --release``: ``SIGNOFF PASS
  bettong_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults`` (50 minutes), ``frozen`` and the record check (17 of 17)
  included.

Release 1.1 is still not declared on this run: the ECO revision misses
the project's own 50 ps ``core_clk`` skew aim (53.8 ps at SS, above), a
target that release 1.0 met on both revisions, and ``make signoff`` fails
on it.
