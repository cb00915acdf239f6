Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan later added
four cases (R1 to R4), and the clock gating of release 1.1 added three more
(P1 to P3). Each finding below names the failing case, its
severity, the change that followed and the test or run that shows the change
works. Test names are runs of the top-level testbench (``+test=NAME``), and
run names are records in ``runs/``. Every test and run named here has been
run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The verdict is final only after the last parity position, so a
       codeword with 20 errors would leave with miscorrected bytes under an
       uncorrectable flag. A second read pass in the corrector takes 248
       cycles against 199 of arrival.
     - serious
     - The corrector writes an ordered error list and a verdict without
       reading the slot. A separate apply pass in ``lane_out`` reads the slot
       and applies the list or passes the codeword unchanged.
     - ``uncorrectable``, ``workload`` (17 to 20 errors)
   * - 2
     - With offsets counted in the older word, a delimiter that exactly fills
       one word is found only after the header word arrives, and the header
       latency reaches 16.2 to 17.4 cycles.
     - serious
     - Offsets are the 32 end positions in the newest word, in the search and
       the aligner. FIFO entries are written straight from the pins.
     - ``delimiters`` (all 32 positions), latency asserted on every header
   * - 3
     - A lane reset alone moves the FIFO write pointer several Gray bits at
       once, and the core side replays stale words.
     - serious
     - The rx reset also holds the lane's read side through its own
       ``reset_sync``. The write pointer clears only once the read side is in
       reset, and the read pointer is loaded from the synchronized write
       pointer on release. Synchronizer flops have no reset.
     - ``lane_reset``, ``core_reset``
   * - 4
     - A descriptor is not bound to its burst. A silent ONU makes the lane
       decode the next burst with the wrong seed and length, and a long idle
       window locks on noise.
     - serious
     - The descriptor carries the expected ONU-ID and start. The lane hunts
       only within the tolerance around the start and retires the descriptor
       as missed when the window closes.
     - ``windows``
   * - 5
     - One ready for all lanes lets one lane in reset block the descriptor
       link for the others.
     - serious
     - ``desc_ready[3:0]``, one registered bit per lane. A lane in reset or
       disabled retires its descriptors at once as missed.
     - ``config`` (eight descriptors to each disabled lane), ``lane_reset``
   * - 6
     - A core reset cuts framed transfers: bus frames lose beats and a cut
       configuration packet is parsed from its middle.
     - serious
     - ``bus_stage`` has no reset. Configuration packets carry first and last
       flags, and the parser drops words until a first word.
     - ``core_reset``
   * - 7
     - A registered ready is still high at the first edge after the reset
       falls, so a descriptor is acknowledged and then cleared.
     - minor
     - Each ready is gated by the synchronized reset, so no transfer completes
       in a cycle in which the core is in reset.
     - ``core_reset``
   * - 8
     - All 16 macros side by side with their channels take about 200 um of a
       220 um die.
     - serious
     - Each lane's two facing pairs are stacked in a group about 26 um wide
       and 58 um tall.
     - Runs 02 and 03: four groups of 25.7 x 58.2 um
   * - 9
     - The die in the plan's first outline would be well above 50% when
       routed.
     - serious
     - The outline is sized from the scan-swapped netlist plus taps and 10%
       growth, and fixed at RTL freeze.
     - Runs 02 and 03: placed utilization 47.6%; run 07: 50.49% routed
   * - 10
     - The SRAMs obstruct M1 to M4, so M4 is not free for the bus over them.
     - minor
     - The bus uses M6 over the macros and M4 and M6 elsewhere.
     - Run 07: horizontal wiring over the macros is 10,271 um on M6 and
       20 um on M4, at the macros' pin edges
   * - 11
     - A full codeword followed closely by a short last codeword leaves the
       second locator waiting for a busy corrector, which stalls the solver.
     - minor
     - A two-entry locator buffer per lane.
     - ``short_codewords``, ``solver_queue``, ``overload``
   * - 12
     - The full-buffer fallback was contradictory: delivered uncorrected and
       lost.
     - minor
     - A full syndrome queue means delivery uncorrected in order (status 3).
       Full slots mean the codeword is dropped, counted and marked.
     - ``overload``, ``drop_markers``
   * - R1
     - A descriptor stalled by a full lane queue was stamped at acceptance, so
       its window came late and a good burst was counted as missed.
     - serious
     - The descriptor is stamped with the lane's word count in the first cycle
       that it is offered, and ``desc_start`` counts from there.
     - ``windows`` (fifth descriptor offered to a full queue)
   * - R2
     - An asynchronously asserted lane or core reset drives synchronous
       resets of running ``core_clk`` logic and the ready outputs untimed, so
       part of a burst's state can take its reset value and part not.
     - serious
     - Every reset passes through ``reset_sync`` and one more register, so
       assertion and release are both synchronous and timed. The readies are
       gated by that synchronous reset. The FIFO write pointer waits for the
       read side's reset.
     - ``lane_reset`` (including a reset asserted while ``rx<n>_clk`` is
       stopped), ``core_reset``, and the reset registers timed as ordinary
       ``core_clk`` paths in run 03
   * - R3
     - The plan did not say whether the header belongs to the first codeword.
       Under one reading every codeword boundary is four bytes late.
     - serious
     - The header is the first four bytes of codeword 0. It counts in the
       codeword's length and syndromes, and is delivered corrected as the
       first four bytes of the burst's data.
     - Every run, because the model encodes the header into codeword 0
   * - R4
     - The burst's fate after a header HEC failure was undefined.
     - serious
     - A HEC failure is reported and counted only. The burst is decoded with
       its descriptor's seed and lengths.
     - ``delimiters`` (HEC failure)
   * - P1
     - A macro clock pin behind the wrapper's ICGx1 sees about 300 ps of
       transition at SS (25 fF pin, the cell's Liberty), against the 120 ps
       and 90 ps limits and the clock slew limit.
     - serious
     - The tree stage sizes each macro gate to ICGx8DC (about 50 ps) and
       hangs it where a leaf buffer would be.
     - run 15 (SRAM pins 418 to 429 ps at SS against the registers' 408 to
       446 ps after the tree)
   * - P2
     - The request registers' gates were built as a tree of their own that
       meets the register tree only at the root, so the on-chip variation of
       both whole trees fell on the macros' 50 ps hold checks: hold -24 ps at
       FF after the tree stage's repair, 9,480 hold buffers.
     - serious
     - All four gates of a wrapper hang on the feed net of their nearest
       register's leaf buffer.
     - run 15 (the failing case), the tree stage of run 16 on run 15's
       placement (hold +4.1 ps at FF, 8,436 hold buffers)
   * - P3
     - Gating the delimiter search inside a burst could leave a judged word
       with half of its windows unloaded, if ``search_enable`` rose between
       a word's two search cycles.
     - minor
     - None needed: ``search_enable`` changes only at the end of a word's
       first cycle (the burst's last word) or at a lane reset, which also
       clears the search pipeline. The one word whose hits go stale is the
       one during which a burst starts, whose verdict is not used.
     - ``delimiters``, ``windows``, ``lane_reset`` and the front-end unit
       bench, all passing on the gated search

