Run 02: first placement
=======================

The first run through placement (``make place``, 4 threads, netlist of the
17:54 synthesis) sized the die from the netlist at 311.04 x 155.52 um, a 2:1
outline, and placed the 16 macros in four stacked facing pairs. Global
placement took 1,603 s of the stage's 2,529 s.

.. image:: 02_first_place.png
   :width: 100%

Flops are coloured by unit. The solver (orange) sits in the centre column
between lanes 1 and 2, and each lane's SRAM group stands in the middle of its
column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (taps excluded)
     - 127,588, of which 18,596 flops and 18,109 buffers
   * - Utilization (cells, taps and macros over the core)
     - 48.5%
   * - SLVT share
     - 2.4% of cells
   * - WNS, TNS at SS, ``func`` constraints
     - -97.7 ps, -2,517 ps (32 endpoints)
   * - WNS at SS, flow constraints
     - -2,844 ps, every path from ``scan_en``
   * - Hold at FF, ideal clocks
     - -15.2 ps

Worst path in mode ``func``:

.. code-block:: text

   Startpoint: cfg_in_valid (input port clocked by core_clk)
   Endpoint: u_cfg.response_value[16]_reg
                         500.0  500.0 ^ input external delay
        1    1.7   15.0    5.3  505.3 ^ cfg_in_valid (in)
        4    4.1   21.6   29.2  551.1 ^ _183030_/Y (AND3x4_ASAP7_75t_SL)
      ...  (20 levels of parsing and read multiplexer)
        1    0.7   13.7   21.5 1048.8 v _183986_/Y (AO21x1_ASAP7_75t_SL)
                               1048.9   data arrival time
                               951.1   data required time
                               -97.7   slack (VIOLATED)

Every failing path in mode ``func`` runs from a configuration input port,
which carries a 500 ps budget, through the packet parser and the 40-counter
read multiplexer into ``u_cfg.response_value``. Lane and solver paths met
timing, for example the FIFO-to-aligner crossings with about +690 ps.

The flow constraints left ``scan_en`` free at the 1 GHz period, so its 18,000
scan-enable loads gave -2.8 ns and swamped the flow's own reports.

Fixes for the next run:

- ``cfg_unit`` reads the addressed register in the cycle after the request
  completes, from the stored command word, so no port path reaches the read
  multiplexer.
- The flow constraints time ``scan_en`` and ``test_mode`` over ten core
  periods, because they change only around 100 MHz shifting. Sign-off times
  them in mode ``shift``.
- The solver's broadcast copies had been merged back into one register by
  synthesis; they are now kept.

Not checked in this run: routing, clock trees, hold with real clocks. The SI
pins were tied to one shared net until the chains are stitched.
