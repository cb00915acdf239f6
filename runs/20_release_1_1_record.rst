Run 20: ``make signoff SIGNOFF_ARGS=--record`` at d332d6d, stopped by the session's length
=========================================================================================

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder
(a link to a new folder under ``/var/cache``) in a scratch checkout of
d332d6d, started at 21:26. d332d6d adds to run 19's changes (bb746cf,
8f18f2f) the loop's setup margin and its rounds without pin swaps, the
ECO part's sign-off command after its other checks, and twelve threads for
the base revision as for the ECO revision.

It did not finish in the session: its base revision took 3 h 41 min where
run 18's took 2 h 39 min, for the reasons below, and the make was stopped
at 03:02, in its sign-off parts, just after the base revision's sign-off
command had finished. The build folder is kept; the same command in the
same checkout and folder carries on from the first stage whose inputs
differ by content, so no layout stage that finished here runs again, but
both sign-off parts run again from their start. The base's sign-off
command wrote its row of figures to the checkout's ``runs/signoff.csv``;
that row is not committed, and the file in the repository is unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 416
     - 
   * - Floorplan, power grid
     - 11, 100
     - 311.04 x 155.52 um, held by the floorplan script
   * - Global placement, placement
     - 1,156, 1,260
     - 
   * - Clock tree
     - 1,829
     - as in runs 17 and 18: 8,935 hold buffers (4.5% of cell area), setup
       +0.8 ps at SS
   * - Global route
     - 1,359
     - setup +0.1 ps at SS, hold +12.0 ps at FF, as in run 18
   * - Detailed route
     - 1,403
     - 
   * - Base, first post-route round (clock slew repair and trim)
     - 1,127
     - see the table of rounds
   * - Base, loop rounds 1 and 2
     - 3,190, 1,209
     - met after round 2: setup +6.4 ps at SS, hold +2.9 ps at FF
   * - Base, final
     - 186
     - 
   * - ECO revision, rounds 1 and 2
     - 1,114, 952
     - see the table of rounds; no marker after either detailed route
   * - ECO revision, loop rounds 1 and 2
     - 1,047, 1,062
     - met after round 2: setup +9.3 ps at SS, hold +3.0 ps at FF, no slew
       miss
   * - ECO revision, final
     - 176
     - 

Twelve threads did not make the base faster: global placement, placement,
the clock tree and the global route are mostly one thread (the clock tree
stage's setup repair alone took 1,187 s), and they took as long as in run
18 or up to 20% longer. The clock tree stage gave the same figures as on
eight threads in runs 17 and 18. The base loop's first round took 53
minutes: its detailed route stopped on DRT-1231 (``u_lane3.u_syndrome.
tail_data[22]_reg/SI`` without an access point), and the second route, of
16 iterations, stayed at 23 markers from its sixth iteration on. Its second
round's route left none.

Before the run, ``make check check-fault early`` (part of CI) passed on
its global placement at twelve threads: ``SIGNOFF PARTIAL``, 5 checks
passed, the constraints check 26 of 26.

Base revision
-------------

The first round's clock slew repair made 20 changes in three passes. The
trim took 12 delay buffers out of late groups (among them the two
descriptor queue branches behind ``clkbuf_slew_9`` and ``_10``, as in run
19) and put 135 delay buffers ahead of early leaf drivers; the loop's first
round, on the routed extraction, put in 233 more. ``reports/eco_rounds.rpt``::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                 -6.8     -11.2      -0.6        0/0     228        8      6      1683        0       2       2.6
    2     5_4_eco_round1          -3.4      -2.5       4.8        0/0     362        4      0      1238       23       2       2.5
    3     5_4_eco_round2           6.4       2.9       6.7        0/0      47       15      0       286        0     7.9       8.1

    met after 5_4_eco_round2, 5_4_eco.odb is 5_4_eco_round2.odb

The loop's first round repaired setup to +2.5 ps on estimated wires and
routed at -3.4 ps, a loss of 5.9 ps, so its second round repaired with a
margin of 7.9 ps: +8.1 ps estimated, +6.4 ps routed (a loss of 1.7 ps),
with 47 buffers and 15 resized cells.

On the base's final database, outside make (the own check script and
``flow/named_paths.tcl`` run by hand on four threads beside the ECO
revision's rounds, not ``make own-final``):

- ``core_clk`` skew at the registers and SRAM clock pins (own check,
  limit 50 ps)::

      clock_skew: core_clk slow    18169     447.8     463.3     488.6      40.7    50.0
      clock_skew: core_clk fast    18169     258.5     271.4     289.7      31.2    50.0

  against run 18's 48.8 and 34.1 ps and release 1.0's 43.6 and 40.7 ps.
- Release 1.0's thinnest paths (flow constraints, extracted)::

      setup at SS, pattern to hit registers    cfg_pattern[16]_reg to u_lane0.u_search.second_hits[6]_reg, slack +8.2 ps
      hold at FF, from scan_in[13]             scan_in[13] to u_lane1.u_fifo.read_reset_sync.meta_reg, slack +51.3 ps

  Release 1.0 had +3.9 and +1.8 ps on them, run 18 +10.8 and +50.9 ps.

.. image:: 20_base_final.png
   :width: 640

ECO revision
------------

``reports/eco_rounds.rpt`` of the ECO revision::

    round stage               setup SS   hold FF   hold SS slew SS/FF   added  resized  moved  rerouted  markers  margin estimated
                                  (ps)      (ps)      (ps)     (pins)                                               (ps)  setup SS
    1     5_3_eco                -18.0      -0.5       5.7       21/0    1096      243     64      8542        0       2       2.4
    2     5_4_eco                 -8.6       0.9      13.0        3/0     142       40      6      1233        0       2       2.6
    3     5_5_eco_round1          -6.7       2.3      13.0        0/0      30        2      0       239        0       2       2.0
    4     5_5_eco_round2           9.3       3.0      13.0        0/0       6       75      1       218        0    10.0      10.2

    met after 5_5_eco_round2, 5_5_eco.odb is 5_5_eco_round2.odb

The ECO revision's rounds lost far more between estimate and routing than
the base's: 20.4 ps in its first round, 11.2 in its second and 8.7 in the
loop's first. The loop's second round therefore repaired with the largest
margin, 10 ps: +10.2 ps estimated, +9.3 ps routed, with 75 resized cells
and six buffers, and the loop met there. Run 19's loop, with 2 ps in every
round and with pin swaps, had not converged in four rounds. The worst path
of the loop's first round was ``cfg_tolerance[14]_reg`` to
``u_lane1.pay_data[1]_reg`` (-6.7 ps): the configuration register's clock
arrives at 497.2 ps behind its setting's clock gate and a trim buffer
(``clkbuf_trim_137``, 27.7 ps), the capture register's at 412.6 ps, so
the path starts 85 ps late; its data fans out through a buffer tree of 20
and 39 loads to every lane's corrector.

The ECO part of the sign-off ran its own checks before the session's
stop (``make signoff`` runs them while the base's sign-off command holds
the lock):

- Four-state simulation of the routed netlist: PASS, 500 cycles.
- Own checks on the final database: all passed. ``core_clk`` skew::

      clock_skew: core_clk slow    18169     447.9     463.8     488.9      41.0    50.0
      clock_skew: core_clk fast    18169     258.9     271.6     286.6      27.7    50.0

  against run 18's 53.8 ps (FAIL) and 32.8 ps. Earliest
  ``u_lane0.u_syndrome.tail_data[104]_reg/CLK``, latest
  ``u_lane3.u_corrector.hold_ring[0][2]_reg/CLK`` at SS.
- ECO bounds (``make eco-own``, ``eco_targets: PASS``): 1,621 added or
  resized, 1.11% of the base's 146,268 instances (at most 4%), 70 moved
  (0.05%, at most 2%), the 16 SRAMs in place, SLVT 0.72%, hold buffers
  4.95% of cell area, setup +9.3 ps at SS.
- The base's margins under the ECO constraints (``make eco-margins``): 0
  endpoints under 0 ps of hold at SS, 390 pins over the ECO revision's
  tighter transition limit at SS and 39 at FF, which the ECO revision
  repairs (its rounds above end with none).

A slip in this build folder
---------------------------

While the ECO revision's first round ran, ``make named-paths THREADS=4``
was started in the run's checkout. The thread count is part of every
stage's stamp, so make took the stages from the floorplan on for changed:
it ran the floorplan and the power grid again and was stopped within a
minute of global placement, whose database it had not yet written. The
running ``make signoff`` was not affected (make had already judged those
stages), but its later sign-off parts would have rebuilt the base. The
floorplan and power grid were run once more on twelve threads: both
databases came out byte for byte equal to the four-thread ones, so
neither stage's result depends on the thread count. The global placement
stamp was then written for twelve threads and the untouched global
placement database dated after it. Each stage's stamp, recomputed by make,
was then unchanged from the one on disk, and every database was newer than
its stamp, so no stage runs again when the command carries on. The
named paths were then timed by calling ``flow/named_paths.tcl`` directly.

Base sign-off
-------------

The base part's sign-off command finished before the stop:
``SIGNOFF PASS bettong_fec: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (2,533 s to its routing check), with
the figures::

    figures: bench_lane_gbps=9.9533 bench_header_cycles=7.99 synth_cells=1.1513e+05 die_area_um2=48373 core_area_um2=46376 cell_area_um2=20154 wire_length_um=8.3221e+05 power_mw=48.687 period_ns=1 setup_slack_ns=0.006434 hold_slack_ns=0.00286 timed_endpoints=83215 exceptions=10 excepted_endpoints=692 max_delays_ns=11

Power 48.69 mW on the sustained workload (estimate, goal at most 67;
run 18: 48.53 mW). The mutants check again noted the survivor
``write_lower_q`` stuck at 1 in ``rtl/sram_64x64_2p.sv`` (listed in the
README).

Not run or not made
-------------------

- The ECO revision's sign-off command, which had just taken the lock at
  the stop, and so its verdict and power.
- The base part's own checks in ``make signoff`` (``make own-final``, the
  four-state and scan shift simulations) and its hand-off views; the own
  clock skew check and the named paths above were run by hand instead.
- The ECO part's hand-off views, which were being written at the stop. Its
  four-state simulation, own checks, ECO bounds, margins and scan shift
  simulation of all 16 chains (``scan-sim: PASS``) had finished.
- The power breakdown by group and unit, and ``make lib-arcs`` on this
  run's views.
- The record check and ``signoff run --release``: the record is written
  only when the whole command carries on and finishes.
