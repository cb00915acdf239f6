Run 04: clean rebuild through placement
=======================================

This run is ``.ci/run`` on a fresh clone of commit fb05a3e with an empty
``HOME``, on 8 threads. It rebuilt everything from committed files: the RTL
sign-off checks with mutants, synthesis, floorplan, power grid, placement
with scan stitching, the placed-database check, that check on three broken
copies, and ``signoff run --early``. It passed in 56 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff --only lock,design,bench,mutants``
     - PASS (12 bench runs, mutants above the bars)
     - 5 min
   * - Synthesis
     - 113,343 cells
     - 7 min
   * - Floorplan, power grid
     - done
     - 15 s, 150 s
   * - Placement
     - WNS -9.4 ps, TNS -46.6 ps (flow constraints, SS)
     - 1,732 s
   * - ``flow/check_design.tcl``
     - all checks passed
     - 
   * - Broken copies
     - macro overlap, pin on the wrong edge and a broken chain each failed
       the item that should catch them
     - 
   * - ``signoff --early``
     - PARTIAL: lock, placement (taps), exceptions, constrained and sdc
       passed
     - 3 min

The placed database is identical in its figures to run 03's: the same cell
count, utilization and worst paths, so the flow repeats at a pinned thread
count. The flow's own report now matches mode ``func``: bounding ``scan_en``
and ``test_mode`` by the shift period removed the -1,698 ps that run 03's
flow report showed into the rx domains.

.. code-block:: text

   start unit -> end unit                               worst ps    paths
   cfg_pattern[11]_reg -> u_lane0.u_search                  -9.4       22
   cfg_pattern[48]_reg -> u_lane1.u_search                  -9.0       18
   desc_lane -> u_desc                                       0.8       59
   cfg_pattern[96]_reg -> u_lane3.u_search                   8.4       28
   u_desc -> u_lane3.pay_data[24]_reg                       10.2        1

   signoff --early:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 167 s
   PASS  constrained  19 of 19 items passed, 168 s
   PASS  sdc          26 of 26 items passed, 169 s
   figures: timed_endpoints=80827 exceptions=10 excepted_endpoints=692 max_delays_ns=11

The project's own checks were then run on this run's database and netlist.
Outline and utilization (2.000:1, 47.64%), pin sides and order, and the SLVT
share (0.03%) passed, and the four-state simulation of the synthesized
netlist in Icarus passed with no unknown control output in 500 cycles after
reset.

Not run here: clock trees, routing and the shift simulation, which is a
separate make target (``make scan-sim``) that takes about 10 minutes in
Icarus.
