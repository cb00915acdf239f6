Run 14: release 1.0 rebuilt, and its power by group and unit
============================================================

Run 14 rebuilt release 1.0 from its commit (51d11b3) in a clean checkout,
with ``make final`` on eight threads, to measure its power by group and unit
before any change for release 1.1. Its stages gave release 1.0's cell counts
up to the clock tree (7,817 hold buffers, 462 delay buffers), and from the
global route on the figures differ from run 13's, as run 13's own record
found on another machine.

The rebuild did not reach release 1.0's layout. The routed block missed
setup by 3.3 ps at SS, the first post-route ECO round ended at -8.3 ps, and
the second round stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'cfg_pattern\[44\]_reg/QN' and net '_007029_' at grid (198075, 108585): found route to 1 pins, expected 3
    Error: eco.tcl, 232 RSZ-0074

The rebuffer move of the setup repair builds a net's tree from its global
route, and this net had been rerouted by the first round. Release 1.1's ECO
stage repeats the setup repair without buffering when RSZ-0074 stops it
(76ccf0e). Release 1.0 stays as it was released. It therefore does not
rebuild to a signed-off layout on this machine, which the README lists.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Global placement, placement
     - 866, 146
     - 
   * - Clock tree
     - 576
     - setup +0.3 ps at SS, hold +10.7 ps at FF, 7,817 hold buffers
   * - Global route
     - 1,118
     - no overflow, setup 0.0 ps at SS, hold +12.0 ps at FF
   * - Detailed route
     - 1,547
     - 
   * - Post-route ECO, first round
     - 1,209
     - setup -3.3 to -8.3 ps at SS, 11 added, 6 resized, 0 markers
   * - Post-route ECO, second round
     - 
     - stopped with RSZ-0074
   * - Final, from the first round
     - 180
     - run by hand, outside make, for the power figures only

Power
-----

The final stage was run by hand on the first round's database, and ``signoff
run signoff/bettong_fec.toml --only power`` measured it on the sustained
workload: 134.36 mW, as run 13's release figure (134.364 mW). The breakdown
is ``make power-breakdown`` (``flow/power_breakdown.py``) on that sign-off
power table. Its total equals sign-off's. Figures rest on the SRAM's
typical-only view and are estimates.

::

    Group                                                   mW      %
    -------------------------------------------------  -------  -----
    SRAM clock pins (16 macros, Liberty)                88.184   65.6
      of which leakage                                   2.062    1.5
    SRAM specification (0.5 mW per fakeregfile_64x64)    8.000    6.0
    clock tree                                           8.815    6.6
    registers                                           11.984    8.9
    combinational logic                                 17.382   12.9
    total                                              134.365  100.0

    Unit                 SRAM  clock  registers   logic    total      %
    -----------------  ------  -----  ---------  ------  -------  -----
    front end           0.000  1.820      3.029   4.817    9.667    7.2
      alignment         0.000  0.017      0.025   0.001    0.044    0.0
      descrambler       0.000  0.312      0.505   0.523    1.340    1.0
    syndrome            0.000  0.671      1.720   4.111    6.502    4.8
    slot buffer logic   0.000  1.440      1.497   0.828    3.766    2.8
    slot buffer SRAMs  96.184  0.000      0.000   0.000   96.184   71.6
    Chien and Forney    0.000  2.416      2.674   2.538    7.629    5.7
    output              0.000  0.891      1.398   0.333    2.621    2.0
    four lanes         96.184  7.238     10.319  12.627  126.368   94.0
    solver              0.000  0.572      0.940   2.150    3.662    2.7
    configuration       0.000  0.657      0.214   0.014    0.886    0.7
    descriptor queue    0.000  0.191      0.070   0.012    0.273    0.2
    bus stage           0.000  0.145      0.436   2.569    3.150    2.3
    rest                0.000  0.012      0.005   0.009    0.026    0.0
    unplaced            0.000  0.000      0.000   0.000    0.000    0.0
    total              96.184  8.815     11.984  17.382  134.365  100.0

After the SRAMs' clock pins, the largest consumers are the Chien and Forney
units (7.6 mW), the syndrome units (6.5 mW) and, inside the front end
(9.7 mW), the delimiter search (4.55 mW, 3.47 mW of it in its correlators).
The correlators compared every SerDes word with the pattern, also inside a
burst, where the lane does not search. The solver draws 3.7 mW, the bus
stage 3.2 mW (2.6 mW in the buffers that carry the bus to and from its
register column), and the apply pass 2.6 mW, whose three-stage word queue
shifted on every cycle.

The ECO revision of release 1.0 was not rebuilt in this run, so its
breakdown was not made. Its sign-off power in run 13 was 134.38 mW against
the base's 134.36 mW, with the same RTL and 0.66% of cells added or resized.

.. image:: 14_release_1_0_rebuild.png
   :width: 640
