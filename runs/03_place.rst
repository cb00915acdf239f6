Run 03: placement after the configuration read fix
===================================================

This run took the RTL of commit a878742 (configuration read one cycle after
the request, solver broadcast copies kept, corrector start pipelined) through
synthesis (113,343 cells flat, 6.5 min) and placement on 8 threads (1,808 s,
of which global placement 1,471 s). The scan chains were stitched by
location for the first time.

.. image:: 03_place.png
   :width: 100%

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Cells, synthesized (flat)
     - 117,522
     - 113,343
   * - Standard cells placed (taps excluded)
     - 127,588
     - 122,699
   * - Utilization (cells, taps and macros over the core)
     - 48.5%
     - 47.6%
   * - SLVT share
     - 2.4%
     - 0.03%
   * - WNS at SS, ``func``
     - -97.7 ps
     - -9.4 ps
   * - TNS at SS, ``func``
     - -2,517 ps
     - -46.6 ps
   * - Hold WNS at FF, ideal clocks
     - -15.2 ps
     - -11.5 ps

Worst path in mode ``func`` (SS, estimated placement parasitics, 5% OCV,
30 ps uncertainty, ideal clocks):

.. code-block:: text

   Startpoint: cfg_pattern[11]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_lane0.u_search.second_hits[12]_reg
        3    3.9   53.1   75.2   75.2 v cfg_pattern[11]_reg/QN (SDFHx1_ASAP7_75t_L)
        1   13.6   21.0   42.4  117.7 v place25891/Y (BUFx10_ASAP7_75t_L)
        1   10.4   20.0   55.0  172.6 v place25890/Y (BUFx10_ASAP7_75t_L)
        3   14.0   26.5   50.1  222.7 v place25889/Y (BUFx8_ASAP7_75t_L)
        9   15.0   25.2   57.3  280.1 v place25886/Y (BUFx10_ASAP7_75t_L)
        2    1.7   18.2   44.1  324.2 ^ _158169_/Y (XNOR2x2_ASAP7_75t_L)
      ...  (Hamming distance adder tree)
                               956.6   data arrival time
                               947.2   data required time
                                -9.4   slack (VIOLATED)

Placed WNS at SS in ``func`` is within 50 ps of the period, which was the aim
of the trial netlist. The remaining misses are the delimiter pattern, which
travels about 200 ps of buffered wire from the configuration unit at the north
of the centre column to the lane correlators, and 12 endpoints in all. A
lane-local copy of the pattern register is the planned fix if the clock tree
does not absorb it. The hold misses at the fast corner are the SRAM inputs'
50 ps hold requirement, which the clock-tree stage's hold repair must meet.

The flow's own report in this run still showed -1,698 ps on paths from
``scan_en`` into the rx domains, because the clock-to-clock bound of the
crossings overrode the flow constraints' multicycle for the enables. The flow
constraints now bound the enables by the shift period instead. Mode ``func``
holds ``scan_en`` at 0, so sign-off is not affected.

.. list-table:: Scan chains (stitched in this run)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - SI wire each
   * - 0 to 11
     - ``core_clk``
     - 1,463 to 1,464
     - 2,261 to 2,879 um
   * - 12 to 15
     - ``rx0_clk`` to ``rx3_clk``
     - 266
     - 470 to 491 um

Not checked in this run: clock trees, routing, hold with real clocks, and the
shift simulation on this netlist.
