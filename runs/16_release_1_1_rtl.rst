Run 16: release 1.1's RTL, base revision through the first post-route round
===========================================================================

Run 16 built the base revision from b592ef7, which adds to run 15 the gated
delimiter search and apply queue, the tree stage that hangs all four gates
of each SRAM wrapper on a feed net (76ccf0e), and the ECO stage's retry
after RSZ-0074. It was ``make final`` on eight threads in a clean checkout.
The session ended during the second post-route round, so the final stage
was run by hand on the first round's database (outside make, into a folder
of its own), for the power and clock figures below. No full sign-off was
run, and the ECO revision was not built.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - about 240
     - 115,145 cells, 297 clock gates
   * - Global placement, placement
     - 1,024, 1,050
     - placement's setup repair took 921 s from -142.3 ps (run 15: 37 s
       from -43.2 ps), worst at ``u_lane0.pay_data``
   * - Clock tree
     - 1,740
     - setup +0.8 ps at SS, hold -20.6 ps at FF (``scan_in[9]`` into the
       first flop of its chain), 8,935 hold buffers (4.5% of cell area),
       847 delay buffers
   * - Global route
     - 1,202
     - no overflow, setup +0.1 ps at SS, hold +12.0 ps at FF
   * - Detailed route
     - 1,647
     - 0 markers
   * - Post-route ECO, first round
     - 1,251
     - setup +1.7 to -12.7 ps at SS, hold +4.6 ps at FF, 5 added and 1
       resized
   * - Post-route ECO, second round
     - 
     - cut off by the end of the session
   * - Final, by hand on the first round
     - about 180
     - setup -12.7 ps at SS, hold +4.6 ps at FF (flow, extracted)

Clock tree
----------

After the tree stage the SRAM pins arrived at 440.6 to 466.0 ps at SS
against the registers' 434.1 to 473.2 ps (spread 39.2 ps at SS, 29.5 ps at
FF). The tree builder's own tree ended later than run 15's (latest sink
491.3 ps against 454.0 ps before balancing), so the balance target rose
from 449.0 to 476.9 ps and took 847 delay buffers against 520. A tree stage
on this placement with the wrappers' registers left out of the target gave
the same target, so they are not its cause, and that change was not kept.

On the routed block ``tests/own/clock_skew.tcl`` failed its own 50 ps
limit at SS::

    clock_skew: core_clk slow    18169     429.7     456.8     482.9      53.2    50.0
    clock_skew:     earliest u_lane3.u_slots.g_macro[1].u_sram.write_lower_q_reg/CLK, latest syn_data[725]_reg/CLK
    FAIL skew/core_clk/slow: skew 53.2 ps, limit 50.0 ps, 0 of 18169 clock pins unreached
    PASS skew/core_clk/fast: skew 36.2 ps, limit 50.0 ps, 0 of 18169 clock pins unreached

The earliest sinks are the wrappers' write registers, which their ICGx8DC
drives from a feed net without a buffer stage. This is the next fix of the
clock tree plan.

Power
-----

Sign-off's power on the sustained workload was 48.32 mW (estimate), against
51.49 mW in run 15 and 134.36 mW for release 1.0 (run 14). The delimiter
search fell from 4.46 to 1.46 mW and the apply pass from 2.65 to 2.04 mW.
The clock tree rose from 8.68 to 9.02 mW with the extra delay buffers.

.. list-table:: Power by group, sustained workload (estimate)
   :header-rows: 1

   * - Group, mW
     - Release 1.0 (run 14)
     - SRAM gating (run 15)
     - Release 1.1 RTL (run 16)
   * - SRAM clock pins
     - 88.18
     - 5.99
     - 5.99
   * - SRAM specification
     - 8.00
     - 8.00
     - 8.00
   * - Clock tree
     - 8.82
     - 8.68
     - 9.02
   * - Registers
     - 11.98
     - 11.85
     - 10.98
   * - Combinational logic
     - 17.38
     - 16.97
     - 14.34
   * - Total
     - 134.36
     - 51.49
     - 48.32

``make power-breakdown``::

    Group                                                  mW      %
    -------------------------------------------------  ------  -----
    SRAM clock pins (16 macros, Liberty)                5.987   12.4
      of which leakage                                  2.062    4.3
    SRAM specification (0.5 mW per fakeregfile_64x64)   8.000   16.6
    clock tree                                          9.017   18.7
    registers                                          10.979   22.7
    combinational logic                                14.339   29.7
    total                                              48.322  100.0

    Unit                 SRAM  clock  registers   logic   total      %
    -----------------  ------  -----  ---------  ------  ------  -----
    front end           0.000  1.965      2.652   2.257   6.874   14.2
      alignment         0.000  0.039      0.025   0.001   0.065    0.1
      descrambler       0.000  0.405      0.513   0.576   1.494    3.1
    syndrome            0.000  0.684      1.722   4.022   6.428   13.3
    slot buffer logic   0.000  1.480      1.374   0.353   3.208    6.6
    slot buffer SRAMs  13.987  0.000      0.000   0.000  13.987   28.9
    Chien and Forney    0.000  2.389      2.673   2.561   7.623   15.8
    output              0.000  0.802      0.898   0.339   2.040    4.2
    four lanes         13.987  7.321      9.320   9.532  40.160   83.1
    solver              0.000  0.595      0.933   2.175   3.704    7.7
    configuration       0.000  0.750      0.213   0.016   0.979    2.0
    descriptor queue    0.000  0.191      0.071   0.017   0.279    0.6
    bus stage           0.000  0.152      0.438   2.594   3.184    6.6
    rest                0.000  0.008      0.004   0.005   0.017    0.0
    unplaced            0.000  0.000      0.000   0.000   0.000    0.0
    total              13.987  9.017     10.979  14.339  48.322  100.0

.. image:: 16_release_1_1_rtl.png
   :width: 640

Not run
-------

- The second post-route round, the make-built final stage, the full
  sign-off, the other own checks, the scan shift simulation and the
  hand-off views.
- The ECO revision and its rounds through ``flow/eco_loop.sh``.
