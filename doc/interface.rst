Bettong-FEC interface
=====================

Bettong-FEC decodes the upstream bursts of four XGS-PON ports. This document
specifies everything that can be seen at the ports of the block
``bettong_fec``: clocks and resets, the SerDes lanes, the descriptor link, the
header and corrected-data streams, the configuration packets and their
registers, and the pass-through bus. It is written so that you can verify the
block from it alone.

Conventions
-----------

A *transfer* on a valid/ready interface takes place on a rising clock edge at
which both valid and ready are high. A sender must hold valid and its payload
stable until the transfer. Every bus is sent most significant bit first: bit 31
of a SerDes word is the earliest bit on the line, and bits 31 to 24 of a data
word are its first byte. All counters wrap around.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``. Every
       port except the SerDes lanes is synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to ``core_clk``.
   * - ``rx0_clk`` to ``rx3_clk``
     - in
     - SerDes word clocks, 311.04 MHz, asynchronous to ``core_clk`` and to
       each other. Each may stop while its lane is in reset.
   * - ``rx0_rst_n`` to ``rx3_rst_n``
     - in
     - Lane resets, active low, asynchronous.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Held at 0 in functional operation. At 1 the reset
       synchronizers are bypassed, so the reset ports act directly.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs. Chains 0 to 11 shift on ``core_clk`` and chain
       12 + n on ``rx<n>_clk``.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs.

Each reset is asserted asynchronously at its port, then synchronized into
every clock domain that uses it. In the domain of the port's own clock
(``core_clk`` for ``core_rst_n``, ``rx<n>_clk`` for ``rx<n>_rst_n``), the
logic sees the assertion at the next rising clock edge, and the release two
to three clock cycles after the port rises. A domain is *in reset* from the
first edge at which its synchronized reset is high to the first edge at which
it is low again. Hold a reset port low for at least four cycles of every clock
that it resets. Hold ``rx<n>_rst_n`` low for at least four rising edges of
``rx<n>_clk``. A clock that was stopped must give them before the port rises.
While a domain is in reset, no port behind it accepts a transfer and its valid
outputs are low.

When a reset port changes at a falling edge of the clock named below, the
cycle counts are exact. Edge 1 is the first rising edge after the change.

.. list-table:: Reset timing from a change at a falling clock edge
   :header-rows: 1

   * - Port change
     - Edges of
     - Seen at the ports
   * - ``core_rst_n`` falls
     - ``core_clk``
     - ``desc_ready``, ``cfg_in_ready`` and ``cfg_out_valid`` are low after
       edge 1, so no transfer takes place at edge 2 or later. Every
       ``out<n>_valid`` and ``hdr<n>_valid`` is low after edge 2.
   * - ``core_rst_n`` rises
     - ``core_clk``
     - ``desc_ready`` and ``cfg_in_ready`` rise after edge 3, so the first
       transfer can take place at edge 4.
   * - ``rx<n>_rst_n`` falls while lane n's queue is full
     - ``core_clk``
     - ``desc_ready[n]`` rises after edge 2, and a waiting descriptor
       transfers at edge 3.
   * - ``rx<n>_rst_n`` rises
     - ``rx<n>_clk``
     - The first SerDes word that lane n takes is the one captured at edge 4,
       and its word count is 0. Lane n's core side leaves reset two to three
       ``core_clk`` cycles after ``rx<n>_clk`` edge 2. A descriptor for lane n
       that transfers at or before the first ``core_clk`` edge after
       ``rx<n>_clk`` edge 2 is retired as missed, and one that transfers from
       the third such edge on is served.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` clears all decoding state: lanes, solver, descriptor queues,
configuration registers and counters. ``desc_ready``, ``cfg_in_ready``, every
``out<n>_valid``, ``hdr<n>_valid`` and ``cfg_out_valid`` are low while the core
is in reset. A descriptor or configuration word that was offered but not
transferred before the reset is not taken. A configuration packet cut by the
reset is discarded, and after the reset words are dropped until a word with
``cfg_in_first`` arrives. The pass-through bus has no reset and keeps running,
so frames on it pass through a core reset intact. After release the lanes read
only SerDes words that arrive after the release. Every counter reads 0 when the
core leaves reset, and nothing that was in progress at the reset is counted
after it.

``rx<n>_rst_n`` resets lane n alone. Its SerDes words are ignored from the
assertion until the first ``core_clk`` cycle after the lane has left reset. A
burst that lane n is receiving ends: its partial codeword, if at least one of
its 32-bit data words was taken, is discarded and counted in
CODEWORDS_DROPPED, and the corrected-data stream closes the burst
with an abort marker word (see below). Codewords already complete are still
corrected and delivered. A reset that comes after the delimiter but before the
header word leaves no header event and no marker. While lane n is in reset,
descriptors for lane n are still accepted and are retired at once as missed,
so ``desc_ready[n]`` stays high. Lane n's configuration and counters keep their values. The other lanes,
the solver and the bus are not disturbed. The lane's word count restarts at 0
when the lane leaves reset.

A transfer in the first cycle after a reset ends is accepted normally. After
``core_rst_n`` is released, ``desc_ready`` and ``cfg_in_ready`` rise in the
first cycle that the core is out of reset.

SerDes lanes
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rx<n>_data[31:0]``
     - in
     - One word on every rising edge of ``rx<n>_clk``, bit 31 first.

The lane has no valid signal: every edge carries a word, idle or not. Between
bursts the line carries idle patterns or noise. A burst on the line consists of
a preamble, the 32-bit delimiter and the FEC codewords. The delimiter is found
at any of the 32 bit offsets.

Burst format
~~~~~~~~~~~~

The data after the delimiter is scrambled and consists of one or more RS(248,216)
codewords. The first four bytes of the first codeword are the burst header.
Every codeword but the last is 248 bytes (216 data bytes and 32 parity bytes).
The last codeword is from 33 to 248 bytes long, of which the last 32 are parity.

Delimiter search
~~~~~~~~~~~~~~~~

The lane compares its DELIMITER register with the 32 bit windows that end in
the newest SerDes word. End position p (1 to 32) is the window whose last bit
is bit 32 - p of the newest word, so p = 32 is the newest word alone and p = 1
ends with its bit 31. The window matches when its Hamming distance from the
pattern is at most THRESHOLD. Where several positions of one word match, the
lowest p is taken. The burst data starts with the bit after the window, so the
first data word is bits 31 - p to 0 of the newest word followed by bits 31 to
32 - p of the next word (for p = 32, the next word alone).

Descrambler
~~~~~~~~~~~

The data is descrambled with the additive scrambler x^58 + x^39 + 1. With k_i
the i-th keystream bit, where i = 0 is the first bit after the delimiter:

- k_i = bit 57 - i of the descriptor's seed, for i from 0 to 57, and
- k_i = k_(i-58) xor k_(i-39), for i of 58 and more.

Bit i of the burst data is the received bit xor k_i. A seed of zero leaves the
data unchanged.

Header
~~~~~~

The header is the first 32 descrambled bits: ONU-ID (bits 31 to 22), Ind (bits
21 to 13) and HEC (bits 12 to 0). The HEC's bits 12 to 1 are the remainder of
the 19 bits ONU-ID and Ind, followed by 12 zeros, divided by x^12 + x^10 + x^8
+ x^5 + x^4 + x^3 + 1, the first bit being the highest power. HEC bit 0 makes
the parity of all 32 header bits even. The header is checked as received,
before correction. A HEC failure and an ONU-ID that differs from the
descriptor's are each reported and counted, and the burst is decoded
regardless, with its descriptor's seed, codeword count and last length.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Each codeword is a shortened RS(255,223) codeword over GF(2^8) with the field
polynomial x^8 + x^4 + x^3 + x^2 + 1 and the generator polynomial with roots
alpha^0 to alpha^31, where alpha = x. A codeword of L bytes c_0 to c_(L-1) in
arrival order is the polynomial with c_0 as the coefficient of x^(L-1), so its
32 parity bytes are the last 32 bytes. The decoder corrects up to 16 byte
errors. A codeword is *correctable* when the error locator found has as many
roots among its own L positions as its degree; then every located byte is
corrected, parity included. Otherwise the codeword is *uncorrectable* and is
delivered exactly as received.

Descriptor link
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - A descriptor is offered.
   * - ``desc_ready[3:0]``
     - out
     - Bit n is high when lane n's queue can take a descriptor.
   * - ``desc_lane[1:0]``
     - in
     - Lane of the descriptor.
   * - ``desc_onu_id[9:0]``
     - in
     - Expected ONU-ID.
   * - ``desc_start[15:0]``
     - in
     - Expected start: the number of SerDes words from the word count at which
       the descriptor was first offered to the word that holds the
       delimiter's last bit.
   * - ``desc_codewords[9:0]``
     - in
     - Number of codewords in the burst, the last included. 0 is taken as 1.
   * - ``desc_last_length[7:0]``
     - in
     - Length of the last codeword in bytes, 33 to 248. Other values are
       taken as 248.
   * - ``desc_seed[57:0]``
     - in
     - Scrambler seed.

A descriptor transfers when ``desc_valid`` and ``desc_ready[desc_lane]`` are
both high, so one lane's full queue never blocks another lane. Each lane holds
four descriptors in order. ``desc_ready[n]`` is a registered output and is low
while lane n's queue is full and while the core is in reset.

Each lane counts the SerDes words that it reads after its clock-crossing FIFO.
A descriptor is stamped with its lane's word count in the first cycle that it
is offered (``desc_valid`` high after a cycle with ``desc_valid`` low or with a
transfer). It keeps that stamp while it waits for a full queue, so a late
acceptance does not move its window. The target word is the stamp plus
``desc_start``. The word count lags the SerDes by the FIFO's latency of one to
two words, which the tolerance must cover along with the scheduler's own
uncertainty.

Search window and order
~~~~~~~~~~~~~~~~~~~~~~~

A lane serves its descriptors one at a time in order. It hunts for the
delimiter only in words whose count lies from the target minus TOLERANCE to the
target plus TOLERANCE, inclusive, and only once the previous burst has ended.
The lane hunts again from the SerDes word after the one that holds the last bit
of the previous burst's last data word, unused bytes included. At least 24 bits
must therefore lie between the previous burst's last bit and the first bit of
the next delimiter. When the delimiter is found, the descriptor leaves the
queue, its header is reported and its codewords are decoded. When the last word
of the window passes without a match, the descriptor leaves the queue as
missed, a missed header event is reported and BURSTS_MISSED is counted. A
window that has already passed when the lane comes to the descriptor is missed
at once. A silent ONU therefore costs one missed descriptor and never shifts
later bursts.

While lane n is in reset or its ``enable`` bit is 0, its descriptors are
retired as missed one per cycle, and each is counted in BURSTS_MISSED without
a header event. A burst in progress when ``enable`` is cleared is completed.

Header stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hdr<n>_valid``
     - out
     - High for one cycle per header event.
   * - ``hdr<n>_data[31:0]``
     - out
     - The descrambled header as received, uncorrected. 0 for a missed event,
       where ``hdr<n>_hec_ok`` and ``hdr<n>_onu_match`` are 0 too.
   * - ``hdr<n>_hec_ok``
     - out
     - The HEC is correct.
   * - ``hdr<n>_onu_match``
     - out
     - The ONU-ID equals the descriptor's.
   * - ``hdr<n>_missed``
     - out
     - The descriptor's window closed without a delimiter.

There is one header event for each descriptor that lane n serves, in
descriptor order. ``hdr<n>_valid`` rises within 16 ``core_clk`` cycles of the
``rx<n>_clk`` edge that captures the SerDes word holding the header's last bit.
A missed event rises within 12 ``core_clk`` cycles of the ``rx<n>_clk`` edge
that captures the window's last word. For a window that has already passed
when the lane comes to the descriptor, it rises within 32 ``core_clk`` cycles
of the latest of the descriptor's transfer, the previous descriptor's header
event and the ``rx<n>_clk`` edge that captures the SerDes word holding the last
bit of the previous burst's last data word.

Corrected-data stream
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out<n>_valid``
     - out
     - A word is delivered. There is no backpressure.
   * - ``out<n>_data[31:0]``
     - out
     - Data bytes, first byte in bits 31 to 24. Unused bytes are 0.
   * - ``out<n>_bytes[2:0]``
     - out
     - Number of valid bytes in the word, from bit 31 down: 1 to 4, or 0 for
       a marker word.
   * - ``out<n>_sob``
     - out
     - First word of a burst.
   * - ``out<n>_eob``
     - out
     - Last word of a burst.
   * - ``out<n>_eoc``
     - out
     - Last word of a codeword, or a marker word.
   * - ``out<n>_status[2:0]``
     - out
     - Outcome of the codeword, on a word with ``out<n>_eoc``; 0 elsewhere.

The stream carries the data bytes of each burst's codewords in order, parity
removed, with the header as the first four bytes of the first codeword. Each
codeword starts a new word, so only a codeword's last word can be partial, and
in practice only that of a burst's last codeword. Bursts on one lane are
delivered in arrival order and never interleave. Words of one burst may have
idle cycles between them.

.. list-table:: Codeword status
   :header-rows: 1

   * - ``status``
     - Meaning
   * - 0
     - No error found.
   * - 1
     - Corrected. The bytes delivered are corrected.
   * - 2
     - Uncorrectable. The bytes are delivered as received.
   * - 3
     - Not decoded, because the lane's syndrome queue was full. The bytes are
       delivered as received.
   * - 4
     - Not decoded, because the lane was in bypass at the burst's start.
   * - 5
     - Marker word for one or more codewords dropped because all eight slots
       were full.
   * - 6
     - Marker word that ends a burst cut short by a lane reset.

A marker word has ``out<n>_bytes`` = 0, ``out<n>_data`` = 0 and
``out<n>_eoc`` = 1, and carries ``out<n>_sob`` or ``out<n>_eob`` where it is
the burst's first or last word. Consecutive dropped codewords of one burst
give one marker. A drop marker that is still waiting when the burst is aborted
becomes the abort marker; one already delivered stays a drop marker.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - Handshake of the request stream.
   * - ``cfg_in_data[31:0]``
     - in
     - Request word.
   * - ``cfg_in_first``, ``cfg_in_last``
     - in
     - First and last word of a request packet.
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - Handshake of the response stream.
   * - ``cfg_out_data[31:0]``
     - out
     - Response word.
   * - ``cfg_out_first``, ``cfg_out_last``
     - out
     - First and last word of a response packet.

A request packet starts with a command word. Bits 31 to 30 are the opcode
(1 for a write, 2 for a read), bits 29 to 28 the lane and bits 7 to 0 the
register address. Bits 27 to 8 are ignored. A write packet has two words, the
command and the data. A read packet is the command alone, with both flags set.
Every accepted packet gets a two-word response: the command word, then the
register's value (for a write, its value after the write). The command word
is echoed exactly as received, ignored bits included. A register that does not
exist reads as 0 and ignores writes, and unused bits of a register read as 0.

A word with ``cfg_in_first`` starts a packet and drops any packet that was not
complete. A packet of the wrong length or with opcode 0 or 3 is dropped
without a response, and so are words that arrive outside a packet. While a
response is waiting for ``cfg_out_ready``, ``cfg_in_ready`` is low.
``cfg_in_ready`` is registered and is low while the core is in reset.

A write takes effect in the second cycle after its data word transfers. DELIMITER,
THRESHOLD and TOLERANCE apply from the next word that the lane examines,
including during a hunt. ``bypass`` is sampled when a burst's delimiter is
found and applies to that whole burst, so switching it during a burst has no
effect until the next burst.

.. list-table:: Lane registers (one set per lane)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - CONTROL
     - read/write
     - Bit 0 ``enable``, bit 1 ``bypass``. Reset value 0.
   * - 0x01
     - DELIMITER
     - read/write
     - Delimiter pattern, bit 31 first on the line. Reset value 0.
   * - 0x02
     - THRESHOLD
     - read/write
     - Bits 3 to 0, the largest Hamming distance that matches. Reset value 0.
   * - 0x03
     - TOLERANCE
     - read/write
     - Bits 7 to 0, half width of the search window in words. Reset value 0.
   * - 0x10
     - BURSTS_FOUND
     - read
     - Delimiters found.
   * - 0x11
     - BURSTS_MISSED
     - read
     - Descriptors retired without a delimiter.
   * - 0x12
     - HEC_FAILURES
     - read
     - Headers with a wrong HEC.
   * - 0x13
     - ONU_MISMATCHES
     - read
     - Headers whose ONU-ID differs from the descriptor's.
   * - 0x14
     - CODEWORDS
     - read
     - Codewords received whole, stored or dropped.
   * - 0x15
     - CODEWORDS_CORRECTED
     - read
     - Codewords delivered with status 1.
   * - 0x16
     - BYTES_CORRECTED
     - read
     - Bytes corrected in those codewords, parity bytes included.
   * - 0x17
     - CODEWORDS_UNCORRECTABLE
     - read
     - Codewords delivered with status 2.
   * - 0x18
     - CODEWORDS_UNCHECKED
     - read
     - Codewords delivered with status 3.
   * - 0x19
     - CODEWORDS_DROPPED
     - read
     - Codewords dropped for full slots, and partial codewords discarded by a
       lane reset.

The counters are 32 bits wide, cleared by ``core_rst_n`` and not by a lane
reset. Writes to them are ignored.

Where requests meet
-------------------

- *Descriptor against a full lane queue.* The descriptor waits with
  ``desc_ready[desc_lane]`` low and keeps the stamp of its first offered cycle.
  A descriptor for another lane must not be offered in its place, because the
  payload is held until the transfer.
- *Configuration write during traffic.* See the configuration section. A
  read samples its register in the cycle after the request's last word
  transfers, and a write's response samples it in the second cycle, once the
  write has taken effect. A counter event in the sampling cycle is counted
  after the sample.
- *Solver.* The lanes' syndrome results are served round-robin, each lane's in
  order. The order between lanes is otherwise free and cannot be seen at the
  ports except as latency.
- *Slots.* A codeword takes the lane's next free slot at its first byte. If all
  eight slots are full, the codeword is dropped and marked. If the lane's
  syndrome queue is full at the codeword's end, the codeword is kept and
  delivered with status 3. Delivery stays in arrival order in every case.
- *Slot memory.* A slot is read only after its codeword is committed and
  is written again only after it is freed, so a read and a write never meet
  on one row. A read and a write of two rows of one macro may fall on the
  same cycle, and each takes effect as if alone. The SRAMs' clock gates
  change no timing that can be seen at the ports.
- *Bypass switched mid-burst.* Takes effect at the next burst.
- *Reset against a transfer.* No transfer is accepted in a cycle in which the
  domain behind the port is in reset.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bus_in_valid``, ``bus_in_sof``, ``bus_in_eof``
     - in
     - Valid and framing bits of the neighbouring quad's bus.
   * - ``bus_in_data[255:0]``
     - in
     - Bus data.
   * - ``bus_out_valid``, ``bus_out_sof``, ``bus_out_eof``, ``bus_out_data[255:0]``
     - out
     - The same, one ``core_clk`` cycle later.

The bus stage is one register stage with no reset. Its outputs equal its
inputs of the previous cycle, whatever the state of ``core_rst_n``, except that
``bus_out_data`` holds its value in cycles after one with ``bus_in_valid``
low.
