Bettong-FEC microarchitecture
=============================

This document gives the internal interfaces between the units of
``bettong_fec``, so that each unit can be written and tested alone. The ports
of the block are in the interface specification. All signals are active high
unless their name ends in ``_n``. Every unit after the clock-crossing FIFO runs
on ``core_clk``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Contents
   * - ``bettong_fec``
     - 1
     - Top: core reset synchronizer, four ``fec_lane``, ``kes_solver``,
       ``desc_queue``, ``cfg_unit``, ``bus_stage``
   * - ``fec_lane``
     - 4
     - One lane: rx reset synchronizers, ``rx_fifo``, ``delim_search``,
       ``burst_ctrl``, ``burst_align``, ``descrambler``, ``hdr_check``,
       ``rs_syndrome``, ``slot_buffer``, ``chien_forney``, ``lane_out``
   * - ``kes_solver``
     - 1
     - Arbiter, 49 ``kes_pe``, result registers
   * - ``slot_buffer``
     - 4
     - Four ``sram_64x64_2p``, slot ring and codeword record queue
   * - ``sram_64x64_2p``
     - 16
     - Wrapper around ``fakeregfile_64x64``
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - many
     - Wrappers for the clock-gate cell and the synchronizers

The package ``fec_pkg`` holds the shared constants and the GF(2^8)
multiplication function. The correction width ``CORRECTION_WIDTH`` (W, the
positions that the Chien search evaluates per cycle) is a constant in it.

Resets
------

Every flip-flop has a synchronous reset or none, except the flops inside
``reset_sync``. Each reset port passes through ``reset_sync`` (asynchronous
assertion, two-stage synchronous release, bypassed when ``test_mode`` is 1) and
then through one more ordinary register, so that the logic sees assertion and
release on clock edges only and the timing of both is checked.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Source
     - Resets
   * - ``core_rst``
     - core
     - ``core_rst_n``
     - Everything on ``core_clk``.
   * - ``rx_rst``
     - rx lane n
     - ``rx<n>_rst_n``
     - FIFO write side.
   * - ``lane_rst``
     - core
     - ``core_rst`` or lane n's ``rx_rst`` brought into ``core_clk``
     - FIFO read side, ``delim_search``, ``burst_ctrl``, ``burst_align``,
       ``descrambler``.

``hdr_check`` and the lane's back end (``rs_syndrome``, ``slot_buffer``,
``chien_forney``, ``lane_out``) are reset by ``core_rst`` only, so header
events and codewords that the lane has already taken still come out during
a lane reset. These units also receive ``lane_rst`` as an ordinary input.
They take a payload word only while it is low, and when it rises during a
burst, the partial codeword is discarded and the burst is closed with an
abort marker. Because ``hdr_check`` takes the header word in exactly the
cycles in which ``slot_buffer`` takes it, a lane reset gives a burst both its
header event and its marker, or neither.

FIFO write pointer
~~~~~~~~~~~~~~~~~~

The write side writes one entry on every ``rx<n>_clk`` edge while out of
reset. In reset it stops writing, and it clears its write pointer only once
the read side reports, through a ``sync_2ff``, that it is itself held in reset.
The read side leaves reset by loading its read pointer from the synchronized
write pointer, so the FIFO is empty at that moment whatever the write pointer
holds. This holds only when ``rx<n>_clk`` gives at least four rising edges
while ``rx<n>_rst_n`` is low, as the interface requires, because the write
pointer is cleared on those edges. The pointers are four-bit Gray codes over eight entries. The
synchronizer flops have no reset.

Lane front end
--------------

``rx_fifo`` delivers at most one word every second cycle, which is the
half-rate rule for the whole lane: ``word_valid`` is never high in two
consecutive cycles.

.. list-table:: ``rx_fifo`` read side
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``word_valid``
     - 1
     - A SerDes word is read.
   * - ``word_data``
     - 32
     - The word, bit 31 first on the line.

The lane counts the words read since it left reset in ``word_count`` (20 bits,
wrapping), which ``desc_queue`` uses to stamp descriptors. The word read in a
cycle with ``word_valid`` has the count that ``word_count`` showed before it.

``delim_search`` computes the Hamming distance of the pattern against the 32
windows that end in the newest word, positions 1 to 16 in the first cycle and
17 to 32 in the second. Both halves use the DELIMITER and THRESHOLD that were
loaded with the word. ``burst_ctrl`` runs it on every word outside a burst
and checks the head descriptor's window when a search ends. It registers the
word's offset in the window together with the TOLERANCE that formed it, and
compares the two, so a write during a hunt takes effect from the next word
whole. Inside a burst
the window and hit registers hold behind a clock gate, so the correlators do
not switch. ``search_enable`` changes only at the end of a word's first cycle
or at a reset, so a word that is judged is always loaded whole. The word
during which a burst starts may keep stale hits, and its verdict is not
used because ``burst_ctrl`` has left its search state. ``burst_align`` and ``descrambler`` produce one
descrambled data word for every SerDes word after the delimiter.
``hdr_check`` takes the first data word of a burst as the header.

Payload stream
~~~~~~~~~~~~~~

The front end hands the burst data to the back end as words, at most one every
second cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``pay_valid``
     - 1
     - A data word.
   * - ``pay_data``
     - 32
     - Descrambled bytes, first in bits 31 to 24.
   * - ``pay_first``
     - 1
     - First word of a codeword.
   * - ``pay_last``
     - 1
     - Last word of a codeword.
   * - ``pay_bytes``
     - 3
     - Valid bytes in the word, 1 to 4, from bit 31 down. Below 4 only on a
       codeword's last word.
   * - ``pay_length``
     - 8
     - Codeword length in bytes, 33 to 248. Valid with ``pay_first``.
   * - ``pay_burst_first``
     - 1
     - The codeword is the burst's first. Valid with ``pay_first``.
   * - ``pay_burst_last``
     - 1
     - The codeword is the burst's last. Valid with ``pay_first``.
   * - ``pay_bypass``
     - 1
     - The burst is in bypass. Valid with ``pay_first``.

Lane back end
-------------

Slots and records
~~~~~~~~~~~~~~~~~

``slot_buffer`` holds eight slots of 256 bytes. Slot s lies in macro s/2 at
rows 32(s mod 2) to 32(s mod 2) + 31, and row r of a slot holds bytes 8r to
8r + 7, byte 8r in bits 63 to 56. A codeword's words are written 32 bits at a
time with the write mask selecting the row's upper or lower half.

Slots are used as a ring in arrival order. At ``pay_first`` the codeword takes
the next slot if one is free (``cw_stored`` = 1, ``cw_slot``). Otherwise it is
dropped. The slot is committed when ``rs_syndrome`` reports the codeword done.
Every committed codeword and every marker becomes a record in a 16-entry queue
toward ``lane_out``. Consecutive markers merge, so sixteen entries always
suffice: at most eight slots, each followed by at most one marker.

.. list-table:: Record
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``kind``
     - 2
     - 0 stored codeword, 1 drop marker, 2 abort marker
   * - ``slot``
     - 3
     - Slot of a stored codeword
   * - ``length``
     - 8
     - Codeword length
   * - ``burst_first``, ``burst_last``
     - 1 each
     - Burst framing
   * - ``mode``
     - 2
     - 0 decoded (wait for the error list), 1 unchecked, 2 bypass

``slot_buffer`` also gives the length of each slot, ``slot_length[s]``, for
``chien_forney``.

SRAM wrapper
~~~~~~~~~~~~

``sram_64x64_2p`` registers each request once and presents it to the macro
on the next edge. Each of the macro's clocks has its own clock gate, so the
macro's clock pins switch only on the edges at which it writes or reads. The
address and data registers are loaded only with a request, through two more
gates, and hold still between requests. The two enable registers run on the
free clock, because they must fall after a request.

.. list-table:: Wrapper timing, request in cycle t
   :header-rows: 1

   * - Edge
     - Write port
     - Read port
   * - end of cycle t
     - ``write_enable_q`` takes ``write_enable``. Address, half select and
       data load if ``write_enable`` is high.
     - ``read_enable_q`` takes ``read_enable``. The address loads if
       ``read_enable`` is high.
   * - low phase of cycle t + 1
     - The write gate latches ``write_enable_q``.
     - The read gate latches ``read_enable_q``.
   * - end of cycle t + 1
     - ``wclk`` rises only if ``write_enable_q`` is high, and the row's
       selected half is written.
     - ``rclk`` rises only if ``read_enable_q`` is high, and the row appears
       on ``read_data``.

Read data appears two cycles after ``read_enable`` and holds until the next
read of the same macro, as before the gates were added, because the macro's
output changes only on a read. A read and a write of one row on the same
edge return the row's old contents. A read on the edge after a write returns
the new contents. The slot buffer never reads a row that is still being
written, because a slot is read only after it is committed. With ``scan_en``
high all four gates are open, as every other gate in the block is.

Syndromes toward the solver
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rs_syndrome`` takes two bytes a cycle and keeps a two-entry queue. At a
stored codeword's last word it pushes the 32 syndromes if the queue has room,
and reports ``done_valid`` with ``done_checked`` = 1, else ``done_checked`` = 0.
Bypass and dropped codewords are never pushed.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``syn_valid``
     - 1
     - The queue head is valid.
   * - ``syn_data``
     - 256
     - S_j in bits 8j + 7 to 8j.
   * - ``syn_tag``
     - 3
     - Slot of the codeword.
   * - ``syn_ready``
     - 1
     - From the solver: the head is taken.

Solver results
~~~~~~~~~~~~~~

``kes_solver`` serves the four lanes round-robin. It takes a lane's syndromes
only when that lane's ``kes_space`` is high, meaning that its two-entry
locator buffer in ``chien_forney`` has room for the result.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``kes_valid[n]``
     - 1 per lane
     - A result for lane n, for one cycle.
   * - ``kes_lambda``
     - 136
     - Error locator, coefficient i in bits 8i + 7 to 8i, i = 0 to 16.
   * - ``kes_omega``
     - 128
     - Error evaluator, coefficient i in bits 8i + 7 to 8i, i = 0 to 15.
   * - ``kes_tag``
     - 3
     - Slot of the codeword.
   * - ``kes_space[n]``
     - 1 per lane
     - From lane n: a result can be taken.

Error list
~~~~~~~~~~

``chien_forney`` evaluates W positions a cycle from the codeword's first byte
and writes an ordered list of up to 16 errors into one of two list buffers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``list_valid``
     - 1
     - The list for the oldest decoded codeword is complete.
   * - ``list_tag``
     - 3
     - Slot of the codeword.
   * - ``list_correctable``
     - 1
     - The root count equals the locator's degree.
   * - ``list_count``
     - 5
     - Number of errors, 0 to 16.
   * - ``list_position``
     - 16 x 8
     - Byte index from the codeword's start, ascending.
   * - ``list_value``
     - 16 x 8
     - Error value to xor into that byte.
   * - ``list_pop``
     - 1
     - From ``lane_out``: the list has been used.

Apply pass
~~~~~~~~~~

``lane_out`` takes records in order. For a stored codeword in mode 0 it waits
for the error list with the same slot, then reads the slot one row (8 bytes)
at a time and sends the data bytes, corrected when the list is correctable, at
up to four bytes a cycle. Parity bytes are read no further than needed and are
never sent. At the end it frees the slot and pops the record and the list. A
three-stage queue carries each word's correction and framing to meet its
row. It shifts only while a valid entry enters or moves, behind a clock
gate, and each stage is read only with its valid bit.

Shared units
------------

``desc_queue`` keeps four descriptors per lane, each with its target word
(stamp plus ``desc_start``, 20 bits) and its normalized codeword count and last
length. Lane n's head is offered to its ``burst_ctrl`` as ``head_valid`` with
its fields. ``burst_ctrl`` pops it with ``head_pop`` and ``head_missed``.
While lane n is held (``lane_rst`` or ``enable`` = 0), ``desc_queue`` retires
its entries itself, one a cycle. Every missed retirement is one
``ev_missed`` event.

``cfg_unit`` parses configuration packets, holds the lane registers and the
counters, and drives each lane's ``cfg_enable``, ``cfg_bypass``,
``cfg_pattern``, ``cfg_threshold`` and ``cfg_tolerance``. Each counter
increments on a one-cycle event from the unit that knows of it:

.. list-table::
   :header-rows: 1

   * - Event (per lane)
     - Source
   * - ``ev_found``, ``ev_hec_fail``, ``ev_onu_mismatch``
     - ``burst_ctrl``, ``hdr_check``
   * - ``ev_missed``
     - ``desc_queue``
   * - ``ev_codeword``, ``ev_dropped``
     - ``slot_buffer``
   * - ``ev_corrected`` with ``ev_corrected_bytes`` (5 bits),
       ``ev_uncorrectable``, ``ev_unchecked``
     - ``lane_out``

A write is registered once its data word transfers and reaches the lane
register one cycle later. The lane registers sit behind clock gates, which
are clocked ahead of the flops, so their enables must start at flops and not
at the ``cfg_in`` ports. A response value is sampled in the cycle after the
request completes for a read, and one cycle later for a write.

``bus_stage`` registers the pass-through bus. Its data register is clock gated
by ``bus_in_valid``, and it has no reset.

Clock gates
-----------

``clock_gate`` instantiates the kit's integrated clock gate with its test
enable on ``scan_en``. It gates the syndrome accumulators, the solver's
processing elements, the corrector's locator registers, the bus stage's data,
the configuration registers, the delimiter search's window and hits, the
apply pass's word queue, and the SRAMs' clocks and request registers (four
gates per macro).
