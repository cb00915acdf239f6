Run 01: first synthesis
=======================

The first synthesis of the full-size RTL (``make synth``, Yosys 0.69, ABC for
delay at 1000 ps on the LVT libraries) gave 118,901 cells in the flat netlist,
of which 18,469 are flops, 16 are SRAM macros, about 8,400 are ABC buffers and
about 6,700 are inverters that follow from the kit's flops having only an
inverted output. The plan's first estimate was 65,400 cells, and the customer's
figure is about 53,000.

Because the design is above 53,000 cells at W = 2, the correction width stays
at 2 and the planned size in the specification is corrected with the figures
below. No function was removed and nothing was added to reach a size.

.. list-table:: Cells per unit before flattening (second synthesis of the same RTL, 17:51)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells in all
     - Flops in all
     - Area (um2)
   * - ``chien_forney``
     - 4
     - 30,119
     - 4,984
     - 4,200
   * - ``kes_pe``
     - 49
     - 19,502
     - 784
     - 2,437
   * - ``rs_syndrome``
     - 4
     - 17,424
     - 3,220
     - 2,446
   * - ``delim_search``
     - 4
     - 11,584
     - 460
     - 1,551
   * - ``cfg_unit``
     - 1
     - 7,674
     - 1,592
     - 1,049
   * - ``slot_buffer``
     - 4
     - 7,408
     - 992
     - 854
   * - ``lane_out``
     - 4
     - 6,071
     - 1,080
     - 771
   * - ``rx_fifo``
     - 4
     - 5,764
     - 1,284
     - 770
   * - ``desc_queue``
     - 1
     - 5,738
     - 1,870
     - 862
   * - ``kes_solver`` (own logic)
     - 1
     - 2,783
     - 590
     - 346
   * - ``descrambler``
     - 4
     - 2,424
     - 360
     - 330
   * - ``burst_align``
     - 4
     - 2,248
     - 20
     - 212
   * - ``burst_ctrl``
     - 4
     - 1,988
     - 324
     - 260
   * - ``hdr_check``
     - 4
     - 1,624
     - 440
     - 250
   * - ``sram_64x64_2p`` (macro included)
     - 16
     - 1,568
     - 768
     - 3,927
   * - ``bus_stage``
     - 1
     - 518
     - 259
     - 87
   * - others (lane glue, wrappers)
     - 
     - 670
     - 67
     - 90
   * - Total before flattening
     - 
     - 125,107
     - 18,481
     - 19,800

The flat netlist of the same RTL has 117,522 cells. The very first synthesis
(RTL of 16:50) had 129,826 cells before flattening, of which 2,272 flops sat in
the SRAM wrappers. Registering one copy of the write data and a two-bit mask
select there took them to 768.

What was not run: no timing, no per-unit area target. The lock's cell ceiling
of 106,000 is twice the customer's figure; the size check allows 1.5 times it
in the synthesized netlist, buffers and ties aside.
