Run 15: trial of the gated SRAM clocks, base revision
=====================================================

Run 15 built the base revision from 70fff21 (the gated SRAM wrapper and the
first form of its clock tree plan) through the post-route ECO and the final
stage, with ``make final`` on eight threads in a clean checkout, and then
measured its power with ``signoff run signoff/bettong_fec.toml --only
power``. It was a trial, to see what the SRAM gating gains and what it does
to the clock tree and timing. No full sign-off was run on it, and the ECO
revision was not built.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - about 230
     - 114,618 cells (release 1.0: 114,058), 289 clock gates (225)
   * - Floorplan
     - 10
     - derived core 46,222.7 um2 needed of 46,376.1, die 311.04 x
       155.52 um as before
   * - Global placement, placement
     - 1,081, 185
     - 
   * - Clock tree
     - 684
     - setup +1.1 ps at SS, hold -24.0 ps at FF, 9,480 hold buffers
       (4.7% of cell area)
   * - Global route
     - 1,193
     - no overflow, setup 0.0 ps at SS, hold +12.0 ps at FF
   * - Detailed route
     - 1,478
     - 0 markers
   * - Post-route ECO, two rounds
     - 1,286, 1,242
     - 10 and 1 cells added, setup +3.6 ps at SS, hold +1.7 ps at FF
   * - Final
     - 187
     - setup +3.6 ps at SS, hold +1.7 ps at FF (flow, extracted)

The SRAM gates hung where the SRAM pins had hung, and the macro pins arrived
at 418 to 429 ps at SS against the registers' 408 to 446 ps after the tree.
The routed ``core_clk`` skew over every register and SRAM pin was 49.2 ps at
SS and 30.7 ps at FF (``tests/own/clock_skew.tcl``, limit 50 ps).

The tree stage's hold repair could not reach its 12 ps margin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold WNS at FF             -24.0 ps
    hold buffers                9480

Its worst macro paths ran from the wrapper's request registers into the
macros' 50 ps hold checks. The tree builder had put the request registers'
gates on a tree of its own that meets the register tree only at the root,
so the 5% derates of both whole trees fell on these checks::

    Startpoint: u_lane1.u_slots.g_macro[2].u_sram.read_address_q[4]_reg
    Endpoint: u_lane1.u_slots.g_macro[2].u_sram.u_macro
      235.1 ^ ...read_address_q[4]_reg/CLK        (launch, the gates' tree)
      275.9 ^ ...u_macro/rclk                     (capture, the register tree)
    -12.5   slack (VIOLATED)

76ccf0e hangs all four gates of a wrapper on the feed net of their nearest
register's leaf buffer. The tree stage of that commit on this run's
placement ended at hold +4.1 ps at FF with 8,436 hold buffers, setup +1.5 ps
at SS, and a ``core_clk`` spread of 43.4 ps at SS and 28.5 ps at FF. Run 16
builds it whole.

Power
-----

Sign-off's power on the sustained workload was 51.49 mW (estimate), against
release 1.0's 134.36 mW (run 14). The SRAMs' clock pins fell from 88.2 mW to
6.0 mW, 2.1 mW of it their leakage. ``make power-breakdown``::

    Group                                                  mW      %
    -------------------------------------------------  ------  -----
    SRAM clock pins (16 macros, Liberty)                5.987   11.6
      of which leakage                                  2.062    4.0
    SRAM specification (0.5 mW per fakeregfile_64x64)   8.000   15.5
    clock tree                                          8.676   16.9
    registers                                          11.853   23.0
    combinational logic                                16.973   33.0
    total                                              51.490  100.0

    Unit                 SRAM  clock  registers   logic   total      %
    -----------------  ------  -----  ---------  ------  ------  -----
    front end           0.000  1.926      3.037   4.777   9.740   18.9
      alignment         0.000  0.025      0.025   0.002   0.052    0.1
      descrambler       0.000  0.353      0.511   0.590   1.454    2.8
    syndrome            0.000  0.612      1.720   4.059   6.391   12.4
    slot buffer logic   0.000  1.639      1.373   0.380   3.392    6.6
    slot buffer SRAMs  13.987  0.000      0.000   0.000  13.987   27.2
    Chien and Forney    0.000  2.024      2.672   2.576   7.272   14.1
    output              0.000  0.921      1.395   0.337   2.653    5.2
    four lanes         13.987  7.122     10.196  12.130  43.435   84.4
    solver              0.000  0.505      0.933   2.190   3.628    7.0
    configuration       0.000  0.700      0.213   0.015   0.929    1.8
    descriptor queue    0.000  0.214      0.070   0.016   0.299    0.6
    bus stage           0.000  0.131      0.437   2.613   3.181    6.2
    rest                0.000  0.003      0.005   0.009   0.018    0.0
    unplaced            0.000  0.000      0.000   0.000   0.000    0.0
    total              13.987  8.676     11.853  16.973  51.490  100.0

.. image:: 15_sram_gating_trial.png
   :width: 640

.. image:: 15_sram_gating_trial_congestion.png
   :width: 640

Not run
-------

- The full sign-off, the own checks other than the clock skew, the scan
  shift simulation and the hand-off views.
- The ECO revision.
