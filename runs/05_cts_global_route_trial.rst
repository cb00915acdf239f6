Run 05: clock tree and global route trial
=========================================

The clock-tree and routing stage scripts were tried on a copy of run 03's
placed database, outside make, on 4 threads. The run reached global route.
Detailed routing was started three times and stopped each time before its
first iteration ended, 10 to 15 minutes in, so there is no DRC count, and the
final stage was not run on a routed database.

The SRAM clock pins are taken off the clock net before the tree is built.
Afterwards each SRAM gets its own ``BUFx8_ASAP7_75t_L`` fed from the net of
its nearest register's leaf buffer, so that it sits at the registers' depth.
A first try that joined the SRAM pins straight to register leaf nets left
register clock pins at 250 to 324 ps of slew and a 168 ps spread.

.. list-table:: Clock trees (SS)
   :header-rows: 1

   * - Clock
     - Insertion min / mean / max
     - Spread at SS
     - Spread at FF
   * - ``core_clk``
     - 385 / 419 / 506 ps
     - 121 ps
     - 98 ps
   * - ``rx0_clk`` to ``rx3_clk``
     - 96 to 146 ps (means)
     - 3.5 to 8.9 ps
     - 1.9 to 6.3 ps

.. list-table:: Timing through the stages
   :header-rows: 1

   * - Point
     - Setup WNS / TNS at SS
     - Hold WNS at FF
   * - After the tree, before repair
     - -143.6 ps
     - -106.9 ps
   * - After the tree and repair
     - -8.5 / -18.1 ps
     - -0.8 ps
   * - Global route, before repair
     - -46.3 ps
     - -13.0 ps
   * - Global route, after repair
     - -12.6 / -21.4 ps (114 signal slews over 120 ps)
     - +12.0 ps
   * - Global route, after a second slew repair
     - -57.1 / -725.5 ps (no slew over 120 ps)
     - +12.0 ps

Global route had no overflow, 22.4% usage and 1,027,787 um of wire, in
718 s. Hold repair added 7,501 cells (756.9 um2, 3.9% of cell area). The
worst setup path at global route runs from ``cfg_in_valid`` into the enables
of the configuration unit's clock gates, which are clocked 120 to 200 ps
before the register mean.

Open after this run:

- Clock leaf-buffer inputs reach 164 to 181 ps of slew at global route,
  against the 60 ps that sign-off allows on ASAP7 clock pins at typical. The
  tree needs tighter clustering or buffer spacing.
- The second slew repair cost 45 ps of setup; a setup pass after it has not
  been tried.
- The configuration unit's clock-gate enables come straight from the
  ``cfg_in`` ports and meet an early gated clock.
- Not run: detailed route to completion, antennas, fill, GDS, SPEF and the
  stages as make targets end to end.
