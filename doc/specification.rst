Link port slice specification
=============================

The link port slice connects four 8-lane 8b/10b link ports of the I/O hub to
the hub's 256-bit host bus. Each port is the hardened partition ``link_port``,
placed four times (``u_port0`` to ``u_port3``) in the top level ``link_slice``.
The top holds the 16 two-clock SRAMs of the receive and send buffers, the
speed matching between 64-bit link words and 256-bit host beats, and the host
bus arbitration. The kit is ASAP7. Setup is closed at SS (0.63 V, 100 C), hold
at FF, and power is read at TT.

This document is the plan and the reference for the RTL, the testbench and the
reference model. Ports and registers are listed in the interface description
(``doc/interface.rst``).

Data flow
---------

Receive direction, per port::

  PHY lane L (10-bit symbols on rx_clk L)
    -> lane_receiver L   polarity, comma alignment, 8b/10b decode     rx_clk L
    -> elastic_buffer L  SKP drop on write, SKP add on read           rx_clk L -> lclk
    -> deskew            SKP strip, lane alignment on COM, merge      lclk
    -> receive_link      packet parse, CRC-32, credits, config        lclk
    -> receive_buffer    even and odd SRAMs, commit or rewind         lclk -> hclk
    -> up_merge          rows into 256-bit beats                      hclk
    -> up_arbiter        round robin per beat onto the host bus       hclk

Send direction, per port::

  host bus -> down_split (beat into two rows) -> send_buffer          hclk -> lclk
    -> transmit_link     schedule, header fields, CRC-32              lclk
    -> lane_transmitter  8b/10b encode, registered outputs            lclk

Each direction carries one 64-bit word per lclk cycle per port (8 GB/s). The
host bus carries one beat per hclk cycle in each direction, 35.2 GB/s against
the 32 GB/s that four ports need.

Link format
-----------

Symbols
~~~~~~~

Lane L carries byte L of each 64-bit link word (bits ``8L+7:8L``). A symbol on
the PHY interface is the 10-bit code ``abcdeifghj`` of the usual 8b/10b code
with bit 0 = ``a``, the first bit on the line. K28.5 is ``10'h17C`` at negative
running disparity and ``10'h283`` at positive. The control symbols used are:

======  ======  =======  ============================================
name    code    byte     use
======  ======  =======  ============================================
COM     K28.5   ``BC``   comma, first word of a skip packet
SKP     K28.0   ``1C``   skip, added or dropped by the elastic buffers
TSM     K28.2   ``5C``   training set marker
IDL     K28.3   ``7C``   idle word
STP     K27.7   ``FB``   packet start, lane 0 of every header word
======  ======  =======  ============================================

Every control word except a header word has the same control symbol on all
eight lanes. A header word has STP on lane 0 and data symbols on lanes 1 to 7.

Note that the packet start rides in the header word. A separate framing word
would cap data-packet words at 34 of 35 link words for the longest packet
(97%), below the 99% throughput target.

Packets
~~~~~~~

=================  ======================================  ==============
packet             words                                   receive credit
=================  ======================================  ==============
data               header, 1 to 32 payload words, CRC      stored words
credit             header, CRC                             none
config request     header, 1 payload word, CRC             none
config response    header, 1 payload word, CRC             none
skip               COM, then 1 to 5 SKP per lane           none
=================  ======================================  ==============

Header word fields (bit numbers of the 64-bit word):

==========  ============================================================
bits        field
==========  ============================================================
7:0         ``FB``, sent as the K symbol STP
11:8        type: 1 data, 2 credit, 3 config request, 4 config response
15:12       zero
21:16       payload length in words (data 1 to 32, config 1, credit 0)
23:22       zero
31:24       tag, carried end to end for data packets, zero otherwise
43:32       charged count ``C``: the sender's words charged before this packet
47:44       zero
59:48       freed count ``F``: the sender's receive side's freed words
63:60       zero
==========  ============================================================

The CRC word is ``{32'h0, ~crc}``, where ``crc`` starts at ``32'hFFFFFFFF``
and takes the header word (with ``FB`` in bits 7:0) and each payload word,
bit 63 first, through the polynomial ``04C11DB7`` without reflection
(``link_pkg::crc_next``). A receiver recomputes it over the same words and
compares all 64 bits.

A data packet is stored in the receive buffer as its header and payload,
padded to an even number of words. Its stored size ``S = 2 * ceil((1 + length) / 2)``
is what it is charged in credits (``link_pkg::stored_words``). A 32-word
payload is stored as 34 words (17 rows).

Skip packets
~~~~~~~~~~~~

A skip packet is one COM word followed by SKP symbols on each lane. The
transmitter sends COM and two SKP words. A receiver accepts 0 to 6 SKP symbols
per lane after each COM, which covers a far end that sends 1 to 5 per lane to
match each lane's rate, plus one drop or add by the elastic buffer. Skip
packets go only between packets, at least once every 1,024 words
(``SKIP_INTERVAL``). The transmitter starts one when at least 990 words have
passed since the last COM it sent, so the COMs of skip packets are 991 to
1,024 words apart.
With two lanes 600 ppm apart, 1,024 words move an elastic buffer by 0.61
symbol, under the one SKP that a skip packet can add or drop.

Right after each skip packet, the transmitter sends a credit packet if no
other packet is ready, even when the freed count has not changed. A lost
credit packet is therefore repaired within one skip interval.

Training
~~~~~~~~

A link trains after reset, after loss of alignment or framing, and after a
lane-enable or polarity write, even one of the value held. While training, the
transmitter repeats a 28-word training cycle::

  COM, SKP, SKP, 8 x (TS0, TS1, TS2), IDL

The cycle is 28 words long because the deskew pairs the lanes on its COMs.
Every cycle is the same, so a lane whose COM comes more than half a cycle
after the others' can't be told from one that is ahead of them, and 28 words
keep the whole skew budget well inside half a cycle (see Deskew).

=====  =============================================================
word   content
=====  =============================================================
TS0    TSM on all lanes
TS1    D21.5 (``B5``) on all lanes
TS2    data: bits 11:0 ``A``, bits 27:16 ``F``, bit 32 ``ack``, others 0
=====  =============================================================

``A`` and ``F`` are the accounted and freed counts of the sender's receive
side (see Credits). A cycle's ``A``, ``F`` and ``ack`` are taken at its COM and
held for the whole cycle, except that ``ack`` drops at once when the link goes
down, so that no TS2 word that the transmit link builds in ``down`` carries
``ack`` 1. Words built before the loss still leave the pins in the first four
cycles of ``down``, through the transmit pipeline.

The receiver checks TS1 on each lane, and a TS set counts
only if its TS1 is D21.5 on every lane. A lane that receives D10.2 (``4A``),
which is D21.5 on a swapped pair, has its detected polarity inverted.
Detection is off while a written polarity applies, because the words then say
nothing about the detected one. Every change of the applied polarity (a
detected flip, or a written polarity taken on or off) holds detection off for
64 cycles, longer than a word takes from the lane receiver's input to the
training logic, so only words decoded under the polarity now applied can
invert a lane. The training steps are:

1. ``down``: the transmitter sends training cycles with ``ack`` 0. The link
   leaves ``down`` for ``train`` once all eight lanes are enabled and aligned
   (comma lock, elastic buffer started, deskew locked on a COM seen on every
   lane), at least 16 cycles after it entered ``down``. Nothing is parsed in
   ``down``, and after it the receive link parses again only from the first
   COM word, which a peer sends only between packets. The deskew keeps its
   alignment through ``down``, so without that the receive link could start
   in the middle of a packet that the peer was still sending and count a CRC
   error.
2. ``train``: the port sends training cycles with ``ack`` 0. When it has
   received two consecutive TS sets (TS0, TS1, TS2) with equal TS2 words, it
   takes the peer's ``A`` and ``F`` (below) and sends ``ack`` 1.
3. When it has received a TS2 with ``ack`` 1 and has itself sent five whole
   training cycles with ``ack`` 1 in ``train`` after its match, it finishes
   the current cycle and goes ``up``. ``link_up`` is high only in ``up``. A
   cycle that a link loss cuts carries ``ack`` 0 from there on and never
   counts. A TS2 word takes about 33 words from one end's transmit link to
   the other end's training logic (4 in the transmit pipeline, 7 of line skew
   and rounding, 6 in the lane receiver, 12 in a restarted elastic buffer and
   4 through the deskew, the stage register and the ``ack`` flop). Five cycles
   (140 words) therefore cover the round trip through both ends with a
   training cycle to spare, so the peer has seen our ``ack`` 1 before we stop
   sending it.
4. ``up``: the transmitter sends only IDL, skip and credit packets until the
   receiver has seen a header, or an IDL that does not close a training
   cycle, from the peer. A peer that is still in ``train`` would lose a data
   or configuration packet.
5. In ``up``, TS sets with ``ack`` 1 are the peer's last training cycles and
   are ignored. A TS set with ``ack`` 0 (the peer restarting), a deskew
   alignment error, an elastic buffer overflow or underflow, or a word between
   packets that is none of header, COM, SKP, IDL and TS takes the link back to
   ``down``. A packet in progress is dropped. A TS1 or TS2 word counts as TS
   only in its place in a TS set, as the next word after TS0 or TS1 once the
   SKPs are stripped, so a TS1 word straight after a skip packet also takes
   the link down.

A lane that loses lock also takes the link back to ``down``. When
``phy_rx_valid`` falls on a lane of an up link, ``link_up`` falls no later
than the third lclk edge after the fifth rx_clk edge that follows the one at
which the lane first samples it low, because the lock takes five rx_clk
cycles to leave the lane receiver and three lclk cycles through its
synchronizer and the training state.

If the link is not ``up`` within 4,096 lclk cycles (``RETRAIN_TIMEOUT``) of
the retrain that a lane-enable or polarity write starts, the port returns to
all lanes enabled and the detected polarity, and trains again.

Credits
-------

Credits are counted in receive-buffer words, cumulative and modulo 4,096
(12 bits). Each receive side keeps:

* ``A``, accounted: the sender's charged count up to the last packet that was
  received good or written off.
* ``F``, freed: words freed in the receive buffer, plus words written off.

Each transmit side keeps its charged count ``C`` and the peer's freed count
``Fp``. It starts a data packet of stored size ``S`` only if
``C + S - Fp`` (modulo 4,096, read as signed) is at most the credit limit, and
then adds ``S`` to ``C``. The limit is the ``CREDIT_LIMIT`` register read as a
signed 12-bit value and clamped to 0 to 256.

Every header carries ``C`` before the packet and the sender's own ``F``. A
receiver takes a header's fields only when the packet's CRC passes:

* ``Fp`` becomes the header's ``F``.
* If the header's ``C`` differs from ``A``, the difference was charged for
  packets that were lost (bad CRC, corrupted type, framing loss). It is added
  to ``F`` at once, and ``A`` becomes the header's ``C``.
* A good data packet then adds ``S`` to ``A``. Its words are added to ``F``
  when the host has read them out of the receive buffer.

At training, each transmit side sets ``C`` to the peer's TS2 ``A`` and ``Fp``
to the peer's TS2 ``F``. Words still held in the peer's buffer stay charged,
and anything in flight is written off. The counts are not reset by a retrain,
only by the port's reset.

Receive path
------------

Lane receiver
~~~~~~~~~~~~~

Each lane receiver runs on its own recovered clock. It inverts the symbol when
the lane's polarity says so, then finds the comma: it keeps the last two
symbols as a 20-bit window and looks for K28.5 at each of the ten bit offsets.
Two commas at the same offset with no other comma between them lock the
offset, and a comma at another offset while locked counts as a code violation.
K28.5 is the only symbol in use that contains the comma, and the code puts no
comma across symbol boundaries, so only line errors make false commas. A
false lock needs two of them at one offset with no true comma between, and it
is dropped again by the violations that follow.
Lock is lost after 16 code violations within one block of 256 locked
symbols, or when ``phy_rx_valid`` falls. Violations are counted per block, not
in a sliding window, so up to 30 violations that straddle a block boundary
keep the lock. The aligned symbol is decoded with running disparity
into a byte, a K flag and an error flag (code violation or disparity error).

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer moves decoded symbols from the lane's recovered clock to
lclk. It is a 16-entry FIFO of 10-bit entries (byte, K, error) with 5-bit Gray
pointers, each synchronized by ``sync_bits`` into the other clock. It writes
every rx_clk cycle and reads every lclk cycle, and it never stalls on a
synchronized pointer. The synchronized pointers only steer the skip decisions:

* Write side: a SKP that follows a COM or SKP is not written when the fill,
  seen through the synchronized read pointer, is above 9.
* Read side: after reading a COM or SKP, the read pointer stays and a SKP is
  output when the fill, seen through the synchronized write pointer, is below 7.
* At most one drop and one add per skip packet.

The fill target is 8 of 16. A synchronized pointer lags by up to three cycles
of its new clock, which makes the seen fill up to 3 off, and one adjustment
per skip packet keeps that lag from turning into repeated adjustments. Drift
between skips is under one symbol, so the fill stays within 8 +/- 4 and never
reaches 0 or 16. After reset or lock the read side starts once the seen fill
reaches 8, so the true fill is then 8 to 11. Each side sees the fill through
a lagging pointer: the read side sees it up to 3 low and the write side up to
3 high. In normal running both sides are therefore often near their
thresholds, and a skip packet commonly gets one drop at the write side and one
add at the read side, which cancel.

The read side flags overflow at a seen fill of 12 or more and underflow at 0,
because the seen fill lags the true fill by up to four read cycles and a flag
at 16 would let overwritten entries out. Neither flag lets out an entry that
was not written or was written over. Either flag pulses ``read_fault``, which
takes the link down, and the packet that it cuts is dropped without a CRC
check. The buffer then restarts: the read side asks the
write side to halt, drains to empty one entry per cycle, releases the halt and
starts again at a seen fill of 8. A loss of lock restarts it the same way
without a fault pulse.

Deskew
~~~~~~

The deskew stage strips SKP symbols and keeps one FIFO of ``DESKEW_DEPTH``
entries per lane. It pops all eight FIFOs together when none is empty, and
the popped symbols form one link word. When any FIFO has COM at its head and
not all do, only the FIFOs without COM at their heads are popped (their
symbols are discarded), so that the COMs leave together. Realignment happens
only on COM, so a corrupted symbol elsewhere can't move a lane. Lanes that
drop different numbers of SKP symbols add to the skew until the next COM,
which is why the skew budget below counts two symbols for the elastic
buffers.

Once the deskew has paired the lanes it keeps that pairing for as long as
every lane runs. A link that goes down, for a retrain of the far end, a
framing error or a register write, trains again on the same pairing. The
FIFOs are cleared, and the lanes paired afresh, only after reset, when a lane
stops or restarts (loss of lock, a disabled lane, an elastic buffer fault),
and after an overflow or an alignment error.

A COM waits at its head for at most 9 cycles (``WAIT_LIMIT``). One whose
partners have not come by then is an orphan. Once aligned, an orphan is an
alignment error, which empties every FIFO as an overflow does. Before
alignment, orphans are expected: a clear can fall between the COMs of one
word, so that the late lanes' COMs arrive after their partners were
discarded. The orphan's lane then drops the COM in the cycle that it reaches
its limit, together with everything queued behind it, keeping only the
symbol written in that cycle, and the lanes pair on the next COM. Also
before alignment, a COM that enters a FIFO discards whatever is queued ahead
of it. It is then at its head from the cycle after it arrives, so its wait
counts the cycles since its arrival and not since the symbols ahead of it
left. Without that, a lane whose FIFO held a few symbols when its COM came
would see its COM wait too few cycles.

For example, let lane 7 lag the other lanes by 9 cycles. A clear may fall
just after the other lanes' COMs have gone in but before lane 7's has. Lane
7's COM then arrives alone, waits 9 cycles at its head and is dropped. The
other lanes' next COMs arrive 19 cycles after it, lane 7's follows 9 cycles
later, and that word pairs.

We count skew at the FIFO inputs, as the cycles from the first to the last
COM of one word to arrive. The required 6 ns of line skew and the rounding
into ``lclk`` stay under 7 cycles. A running elastic buffer holds a symbol
for 7 to 9 cycles, the band between its drop and add thresholds, and drifts
by at most 0.3 cycle more between skips, so two running lanes differ by
under 2.7 cycles. The spread of a word is therefore at most 9. Each lane's
SKP count after a COM (1 to 5 from a far end that matches each lane's rate,
and one add or drop in its elastic buffer) moves only the next word within
that bound.

A lane that restarts while the others run is the exception. Its elastic
buffer starts reading at a seen fill of 8 and then holds a symbol for 11 to
12 cycles, 3 to 5 more than a running one, so its first COMs can arrive up
to 11 cycles after the other lanes'. Its write side drops
one SKP in each training cycle until the fill is back in the band, so the
spread shrinks by a cycle per training cycle.

The rule meets these limits:

* Depth. Once aligned, the earliest lane holds its head symbol and the whole
  spread of 9 ahead of the latest lane, which needs 10 entries. Before
  alignment a COM that has waited 9 cycles at its head holds the COM and 9
  symbols behind it, again 10 entries, and is dropped in the cycle that
  would overflow its FIFO.
* A pairing. A word whose COMs arrive within 9 cycles pairs, whether the
  lanes keep their pairing through a retrain or are paired afresh after
  reset or a lane restart.
* An orphan. If the first COM after a clear is a late lane's, g cycles
  behind the latest of the other lanes, their next COMs arrive 28 + e - g
  cycles after it, where e (-2 to 2) is what the SKP counts of that training
  cycle move the lanes against each other. For g up to 11 that is at least
  15 cycles, so the orphan is dropped before they come and can't pair with
  them. Skip packets, whose COMs are at least 991 words apart, leave even
  more room.
* A restarting lane. Words with a spread of 10 or 11 don't pair, and every
  COM of them is dropped as an orphan. The lanes pair on the word after, at
  most two training cycles (56 words) later than with a running lane.

A fresh pairing therefore tolerates the same line skew as a kept one, the
required 6 ns. The wait limit grows with the depth up to 11. Above that a
restarting lane, up to the wait and two cycles behind, could leave its
orphan at its head until the other lanes' next COMs come (28 - 2 - 13 is
not more than 12).

``DESKEW_DEPTH`` is a package constant between 8 and 16, and the line skew
that the deskew tolerates is ``DESKEW_DEPTH - 4`` ns, up to 8 ns at a depth
of 12, where the wait limit stops at 11. The first synthesis gave 38,000 cells a partition at a
depth of 12, well above the 24,000 estimate, so the depth is 10, the least
that meets the requirement.

Receive link
~~~~~~~~~~~~

The receive link parses the deskewed words. It checks the CRC of every packet,
takes credits from headers (see Credits), and decodes configuration requests
for the port registers. A configuration response from the far end is checked
and its header's credit fields are taken, and it is then dropped. Data packets are streamed to the receive buffer
(header and payload, not the CRC word) on ``recv_valid`` and ``recv_data``.
The stream is delayed so that ``recv_last`` marks the last payload word and
``recv_drop`` on that same word says that the packet failed its CRC, had a
code error or was cut. The CRC-32 state loop is one cycle: the data term of each word is
computed a stage earlier, so the loop holds only the state term.

A packet is taken only if the link is still ``up`` at its CRC result, two
cycles after the CRC word, and a data packet is streamed only if its header
came in ``up``. Packets in ``train`` are followed, so that the link can't go up
inside a credit packet from a peer that went up first, but never taken. A
packet that is cut by loss of framing or by the link leaving ``up`` ends with
``recv_last`` and ``recv_drop`` together. It may be counted in
``CRC_ERRORS``. A packet whose CRC passes but which has a code violation or
disparity error in a payload word or its CRC word is dropped as well, and
counted in ``CODE_ERRORS`` only.

Transmit path
-------------

The transmit link sends, in this order of priority, at each packet boundary:

1. a skip packet, when due;
2. a configuration response, when one is waiting;
3. a data packet, when its header is at the head of the send stream and the
   credit check passes;
4. a credit packet, when ``F`` has changed since the last header that was sent,
   or right after a skip packet;
5. an IDL word.

Headers are filled in by the transmit link: ``FB``, type, ``C`` and ``F``.
For a data packet, the length and tag come from the header word stored in the
send buffer, whose other fields are ignored. The CRC word follows the last
payload word. The lane transmitters encode each lane with its own running
disparity, starting negative after reset and whenever the lane is enabled, and
register the 10-bit outputs. A disabled lane sends nothing and holds
``phy_tx_idle`` high. From the second lclk edge of a reset until the fourth
lclk edge after its release, every lane holds ``phy_tx_idle`` high with
data 0. Each lane then sends two D28.5 symbols and then the first COM, at
negative running disparity.

The send stream from the top (``send_valid``, ``send_data``, ``send_last``)
pushes one word per cycle. ``send_ready`` is registered in the partition and
registered again in the top, so the partition keeps an 8-word input FIFO and
deasserts ``send_ready`` while fewer than five entries are free. The top
starts a packet on the stream only when the whole packet is in the send
buffer, and then sends its words back to back while ``send_ready`` is high.

Port registers
--------------

The registers are written and read only by configuration requests from the
far end. A request's payload word holds the write flag in bit 63, the address
in bits 39:32 and the write data in bits 31:0. The response's payload repeats
the write flag and address and returns the register's value after the write.
One request is served at a time. A request that arrives while a response is
still waiting to be sent is dropped and counted.

Lane-enable and polarity writes take effect after their response has left,
at a retrain. A response that is still waiting at a link loss is lost with
the link, and a waiting lane-enable or polarity write then takes effect at
once, so the training that follows already uses it. The link is up only with all eight lanes enabled, so a
write that disables a lane takes the link down until the retrain timeout
restores all lanes.

The register map is in the interface description.

Top
---

Receive buffer
~~~~~~~~~~~~~~

Each port's receive buffer is two ``fakeregfile_128x64`` SRAMs, the even and
the odd word of each of 128 rows. The lclk side writes one word per cycle,
alternating even and odd. At ``recv_last`` it pads an odd packet with one word
and commits; at ``recv_drop`` it rewinds to the last commit. Row pointers are
8 bits (128 rows and a wrap bit) and cross as Gray code. The committed row
pointer is published through a row pointer that steps one row per lclk cycle
toward the commit point, so the Gray code changes one bit per edge. It always
catches up, because the lclk side writes only half a row per cycle.

The hclk side reads one row per cycle when its up_merge has room, and returns
the read row pointer as Gray code to lclk. There it becomes ``recv_freed``:
twice the synchronized row count, modulo 512, registered once in the top and
once in the partition.

Up merge and arbiter
~~~~~~~~~~~~~~~~~~~~

``up_merge`` reads a packet's first row, takes the length from its header
word, and packs the packet's ``1 + length`` words into beats of four words,
word 0 in bits 63:0. It holds a two-beat FIFO. ``up_arbiter`` grants one beat
per cycle, round robin over the ports that have a beat ready, so beats of
different ports interleave. Every beat carries its port, ``host_up_count``
(valid words minus one) and ``host_up_last``. Each port fills half a beat per
hclk cycle, so the bus runs at one beat per cycle when two or more ports are
busy.

Because ``host_up_ready`` arrives 450 ps into the 909 ps hclk cycle, it must
not enable the 263 pin registers. The granted beat therefore goes into one of
two pin-register banks, written and read in turn, and the ``host_up`` outputs
are a multiplexer after the banks, selected by a ``read_bank`` flop. A bank is
written only while its valid flag is low, so ``host_up_ready`` reaches just
the two valid flags and ``read_bank``, and the bus still carries one beat per
cycle while the adapter holds it high.

Down split and credits
~~~~~~~~~~~~~~~~~~~~~~

``down_split`` writes a beat for its port to the send buffer as two rows over
two hclk cycles, or one row for a last beat of one or two words. Words 0 and 1
go to the SRAMs straight from the shared host input register, and words 2 and
3 from a held row one cycle later. The adapter's rule of one beat per port in
any two hclk cycles is what makes one held row per port enough. A packet's
last beat commits the send buffer's write pointer, which is published to lclk
through a row pointer that steps one row per hclk cycle toward the commit
point, as on the receive side. ``host_down_ready`` comes from a register and
is the same for every port. It is low only while the hclk domain is in reset.

The adapter holds one credit per beat (two rows). ``down_credit`` counts each
port's free rows. It adds a row when the lclk side frees it and, when a beat
took only one row, adds the unused row at once. It sends one strobe
(``host_down_credit`` with ``host_down_credit_port``) per two free rows, round
robin over the ports, one strobe per cycle. After reset it returns the whole
buffer, 64 credits a port.

The adapter's rules are part of the interface: it sends a port at most one
beat in any two hclk cycles, only against credit, and holds a port's credits
at zero and ignores its strobes while ``host_port_ready`` is low. The slice
sends the first strobe for a port no earlier than the cycle after
``host_port_ready`` rises.

Send stream
~~~~~~~~~~~

The lclk side of the send buffer reads rows into a prefetch FIFO and streams a
packet to the partition only when its whole length is written and that write
pointer has crossed to lclk. Store-and-forward is the only start rule that
can't underrun without a rate rule for the adapter.

Floorplan
---------

Partition
~~~~~~~~~

``link_port`` is an L. Its bounding box is 81.6 x 151.7 um (core 79.9 x
149.6 um, 12,389 um2 against the specification's outline of at most 12,400
um2), and the south-east quarter of the box is a notch that holds the PHY's
calibration logic. The notch has no rows, a hard placement blockage and
routing obstructions on M1 to M5. Its north side lies in the middle of a row:
on a row edge, the rail there lay just outside the straps that end at the
notch, and the row above was fed from 40 um away (1.48% of drop on VDD in
the first L of this size).

The size follows from the routed area. At a deskew depth of 10 the partition
synthesizes to about 33,700 cells and 4,430 um2. The scan swap adds about 430
um2 (5,944 flops at 0.073 um2 more each), and the clock trees, hold buffers
and timing repair about 300 um2 more. The first routed run, on a 72.1 um wide
core, ended at 61.9% of its L (runs/port_route.rst), so the core was widened
to 79.9 um, which put the same cells at 55.5% of the L. The L was then
shortened to the outline that 58% gives, 151.7 um, keeping the PHY edge.

The PHY pins (184 of them) sit on the 40 um of south edge that the notch
leaves, lane 0 at the west end and lane 7 next to the notch, each lane's
receive clock, data, valid, transmit data and idle together. On M5 at a 0.048
um pitch that is about four tracks a pin. No pin sits on an M5 supply strap:
the pin placer does not see the straps, so the pin script keeps their x ranges
free on both edges. The lane receivers and transmitters fill the lower arm
above their pins, the deskew sits at the bottom of the full-width upper part,
and the link layers above it. The pins toward the top are on the north edge:
receive words to the west, then clock, reset and test, then send words to the
east.

The grid has M1 and M2 rails and M5 straps at a 5.4 um pitch, with the supply
pins on M5. M3 runs the same way as M5 and would only cost tracks. M4 straps
were planned, but they run parallel to the rails and pdngen refused every
arrangement of them (PDN-0179), so the M5 straps join the rails through via
stacks. Routing is M1 to M5.

Top
~~~

``link_slice`` is 363.3 x 210.9 um. The four partitions stand in a row on the
south edge of the core, unrotated, with 11.66 um channels between them, which
carry routing and the lclk repeaters only and are fenced against other
placement. The notches stay keep-outs for the PHY. The PHY pins of each
partition pass straight through the top's south edge above their partition's
pins, in port and lane order, and the host bus pins are on the north edge.

Behind each partition is a strip 50.8 um high that holds the port's four
SRAMs as two facing pairs, the receive pair behind the partition's receive
pins and the send pair behind its send pins. Every SRAM pin is on its west
edge, so the west SRAM of a pair is mirrored and the buffer logic and the
SRAMs' hold buffers sit in the gap between the two. The host arbiter and host
bus registers take the strip's north rows. Each port's own logic (its down
split, send and receive buffers and up merge) stands over its own column:
for global placement its cells are members of a region over the column, from
the partition's north edge to 7 um below the core's, and the host logic that
serves all four ports takes that band along the host pins. The regions come
off after global placement, so that legalization and repair are free.
Without them the placer drew every port's split and merge towards the middle
of the strip, since the host bus reaches all four, and port 0's split stood
up to 200 um from its SRAMs (runs/slice_regions.rst). Each SRAM is placed at its final
position in the macro script, before rows, taps and grid are built around
it: 42 nm up, so that its M4 pins are centred on the M4 tracks, and by less
than one M5 pitch into its gap, so that its pin edge stands 4 nm inside an
M5 track. Off the tracks, the router left thousands of markers in the pin
fields, and at other M5 offsets it found no path to some pins of one SRAM
(runs/slice_route.rst). Earlier tops moved the SRAMs after global placement,
because with them at their final places the placer's routability mode
reverted to its snapshot without end. That mode is off now (overflow 0.46
to 1.0 through five reverts in 1,150 iterations), and global routing judges
congestion. The partitions'
north pins lie 42 nm below the SRAMs, and each reaches the top through a V5
onto an M6 track, so pins under one M6 track stand apart on short M5 stubs
going north. An SRAM strap within 0.3 um of such a pin therefore begins at
its first M4 supply stripe at least 1.2 um into the SRAM; where it began at
the SRAM's edge, the first routed top kept an M6 short and two M5 spacing
markers there.

The strip's height is set by routing, not by the 52% target for the top's own
logic. Over an SRAM only M5 to M7 are free, so each host bus crosses an SRAM
column on M6. With the strip sized for 52% (43.5 um) and for 42% (46.2 um
beside the widened partitions) global routing did not converge; 50.5 um did
(runs/slice_route.rst). A third strip sized for 52% (42.9 um), with the port
regions below, still left 900 gcells over capacity after 20 extra rounds,
almost all of them horizontal over the middle SRAM columns
(runs/slice_regions.rst). A fourth arrangement laid each port's SRAMs on
their side in two rows under a macro-free host band 18 um high, in a 43.2 um
strip that met both the 52% and the die area of 71,800 um2 on paper, but the
router found no access point on an SRAM pin along a horizontal edge
(DRT-0073, runs/slice_rows.rst). The top's own cells therefore fill about
41% of the strip's free area. The top adds M6 and M7 straps to the partitions' M5 grid
and reaches the SRAMs' M4 supply stripes, and routes on M1 to M7. Its own M5
straps stand at a 2.7 um pitch: at 5.4 um the rails ran up to 4.7 um from a
strap to the clock buffers at the row ends beside the SRAMs, and the first
routed top dropped 1.86% there against its 1.5% share.

The top closes in one pass. One implementation SDC
(``constraints/link_slice.flow.sdc``) holds both modes: ``scan_clk`` and
the functional clocks meet only at the clock muxes, as physically exclusive
clocks, and ``scan_enable`` and ``test_mode`` are left free, so that one
repair sees shift-mode hold and functional setup on the same nets. Sign-off's
shift mode times every D pin on ``scan_clk`` (the scan flop's Liberty gives D
a check with no condition on ``scan_enable``), and those checks stand for the
capture cycle, where D is selected and the flops run on ``scan_clk``. In the
flow SDC the paths through D pins are false on ``scan_clk`` except at the
synchronizer stages: elsewhere the functional logic ahead of D covers the
skew between the ``scan_clk`` trees, and timed with ``scan_enable`` free
those paths had drawn hold repair that global-route repair once chased for
22 minutes. A synchronizer's first stage takes a bare wire from another
clock's register, so it stays timed; with it excepted too, the fourth top
missed shift hold by 78 ps there in sign-off. The ECO stage's shift round
then times every D pin, as sign-off does.
Repair of slew, capacitance, setup and hold then runs after the tree and
again on global-route parasitics before detailed routing. The clock trees
are built against a 50 ps clock-pin slew in that SDC, below the 60 ps
limit. Sign-off stays per mode on the per-mode SDCs. The ECO stage
(``make eco-slice``) then repairs the routed top on its own extraction, a
functional round and a shift round, and routes only the nets it changed.
Earlier tops repaired everything after detailed routing in five rounds,
each routing the whole top again (runs/slice_eco.rst, runs/slice_fix.rst).

Clocking
~~~~~~~~

Each lane's recovered clock passes its ``clock_mux`` and a ``clock_gate`` and
drives only its lane receiver and the write side of its elastic buffer, about
310 flops. ``lclk`` drives the rest of the partition, about 3,450 flops.
Each lane's ``clock_mux`` is fixed in the bottom row beside its
``phy_rx_clk`` pin before placement, so the load that the top's 50 ps
clock-path limit sees on the pin is the mux input and a short wire, and the
mux drives the long wire into the lane's tree. The budgets at SS are:

=====================================  ==========================  ===============
clock and sinks                        insertion from the pin      skew
=====================================  ==========================  ===============
each lane clock                        350 ps                      80 ps
``hclk``, top registers and SRAMs      350 ps                      80 ps
``lclk`` inside the partition          330 ps                      80 ps
``lclk`` from the top pin, any sink    595 ps (265 ps in the top)  100 ps
=====================================  ==========================  ===============

The lane trees were planned at about 100 ps, short because the PHY receive
ports are timed against the clock pin. In the first routed partition they took
248 to 335 ps from the pin, with 46 ps of skew (runs/own_checks.rst): the
clock mux, the gate and the tree's buffers over a lane's half of the lower
arm. That is inside the budget, and the hold buffers on the PHY receive inputs
cover it. Every Gray bus keeps the spread of its bits' arrival at the first
synchronizer stage within 100 ps and each bit's delay within 0.8 of the faster
period, at SS and FF.

Size
----

The requirements estimated 24,000 cells for a partition, 16,000 for the top's
own logic and 112,000 for all levels. With ``DESKEW_DEPTH`` at 10 a partition
synthesizes to 33,636 cells, the top's own logic to 35,908 and all levels to
170,452. The design was neither padded nor cut to meet the estimate, so the
figures below replace it for planning.

The counts come from ``scripts/cell_census.py`` on the last complete build,
which ``make signoff`` made in a clean checkout at commit 08dd682. That run
kept the partition's flow and the top's synthesis from commit d20295e, so the
partition's netlists and the top's synthesized netlist are those of commit
d20295e, and the top's routed netlist is that of the last repair stage
(variant ``fix``) at commit 08dd682. Synthesized counts are read from the
hierarchical netlists (``1_2_yosys.v``) and routed counts from ``6_final.v``,
in which the cells that the flow adds are told apart by their name prefix
(``hold``, ``clkbuf_``, ``place`` and so on) and hold buffers by the cells
they feed. A unit's count covers all its instances, and a partition's rows are
for one partition. Neither netlist holds tap or filler cells, and the top's 16
SRAMs and four partitions are not counted as its cells.

==============================================  ==============  ===========  ======  =======
unit                                            estimate        synthesized  flops   routed
==============================================  ==============  ===========  ======  =======
``lane_receiver`` (8)                                                 5,978     912    5,482
``elastic_buffer`` (8)                                               10,408   1,904    9,544
``deskew``                                                            5,787   1,084    5,339
``receive_link``, without its ``crc32_word``                          1,804     516    1,721
``crc32_word`` (2)                                                    1,978     132    1,886
``transmit_link``, without its ``crc32_word``                         4,749     973    4,348
``lane_transmitter`` (8)                                              1,344      96    1,264
``port_registers``                                                      827     141      746
``link_training``                                                       461      72      422
``link_port`` glue                                                      173      48      169
clock muxes, gates, resets, synchronizers                               127      66      127
hold buffers                                                                             2,915
clock tree                                                                               1,018
input and output buffers                                                                   353
timing and slew repair                                                                     998
**link_port, one partition**                    24,000               33,636   5,944   36,332
``receive_buffer`` (4)                                                2,616     652    2,968
``send_buffer`` (4)                                                  12,581   2,312   10,354
``up_merge`` (4)                                                     12,157   2,124    9,116
``up_arbiter``                                                        3,456     537    2,578
``down_split`` (4)                                                    3,428     520    3,132
``down_credit``                                                         697     102      675
``link_slice`` glue                                                     902     283      864
clock muxes, resets, synchronizers                                       71      34       71
hold buffers at the SRAMs                       about 6,000                                273
hold buffers at the partitions' inputs                                                     812
other hold buffers                                                                       4,516
clock tree                                                                               1,037
scan lockup latches                                                                          3
input and output buffers                                                                   696
timing and slew repair                                                                   3,444
**link_slice, own logic**                       16,000               35,908   6,564   40,539
**all levels** (four partitions and the top)    112,000             170,452  30,340  185,867
==============================================  ==============  ===========  ======  =======

The estimate for the SRAMs' hold buffers is the design review's, which the
plan's size for the top left out.

Most of a partition is per-lane storage and the multiplexers around it. The
eight elastic buffers take 10,408 cells, 1,301 a lane around a ring of 16
ten-bit symbols (160 of the lane's 238 flops). The lane receivers take 5,978
and the deskew 5,787, whose eight FIFOs of 10 eleven-bit entries are 880 of
its 1,084 flops. The transmit link's eight-entry word FIFO is 584 of its 973
flops, and the two CRC-32 units add 1,978 cells. Routing adds 8% to the
partition. Global placement removes 2,591 of the 2,607 buffers that synthesis
put in (``RSZ-0026`` in the placement log of the same run), and the flow adds
2,915 hold buffers, 1,087 of them into the lane receivers, along with 1,018
clock tree cells, 998 repair buffers and 353 port buffers.

The top's own logic is more than twice its estimate, and its 256-bit paths
are most of it. The four send buffers (a three-row prefetch FIFO of 128 bits
a port) and the four up merges (a two-beat FIFO of 256 bits a port) are 69%
of the top's cells as synthesized. Synthesis put 7,169 buffers into the top,
3,041 of them in the up merges and 2,731 in the send buffers, and global
placement removes 7,157 of them, so those units are smaller once routed. The
flow then adds 10,781 cells, 5,601 of them hold buffers. Only 273 of those
feed SRAM pins, against the design review's estimate of about 6,000. Most
feed the partitions' inputs (1,202), the send buffers (1,029), the down
splits (954) and the top's glue logic (693).

For planning, a partition is therefore about 33,600 cells synthesized and
36,300 routed, the top's own logic about 35,900 and 40,500, and all levels
about 170,500 and 185,900.

Clocks, resets and test
-----------------------

Every functional clock is asynchronous to every other. Crossings are Gray
pointers through ``sync_bits`` (two flops) or single control bits through
``sync_bits``. Each clock root of a level passes a ``clock_mux`` that selects
``scan_clk`` when ``test_mode`` is high. Clock gates are the ``clock_gate``
wrapper (ICGx1 with SE on ``scan_enable``). In functional mode the tester
holds ``scan_clk`` low, and in shift mode it holds the functional clocks low;
the top's constraints say so by case analysis on those pins, because the
partitions take them straight to their own clock muxes, which a timing view
can't show as blocked.

Every control flop (valid flags, pointers, counters, state machines and
control outputs) has a synchronous reset from its domain's ``reset_sync``,
because no ASAP7 scan flop has an asynchronous reset. Storage entries and data
words that a reset valid flag guards have no reset. Their contents are defined
after the first few clocks of a reset, which the minimum reset length covers.
``reset_sync`` asserts at once and releases after two edges of its clock;
with ``test_mode`` high it is held released. A lane's elastic buffer takes its
write reset from the lane's ``reset_sync`` as well as from the lane-off flop,
and its read reset from the lclk ``reset_sync`` as well as from the lane's
read-reset flop. Both flops are random at power-up, and the buffer must be in
reset from the first edge.

=====================  ============================================================
reset                  effect
=====================  ============================================================
``port<P>_rst_n``      port P: its partition, both sides of its two buffers, its
                       up_merge, down_split, credit count and arbiter state.
                       ``host_port_ready[P]`` falls, the link goes down and retrains.
``host_rst_n``         the hclk domain, and through the top every partition's
                       ``rst_n`` and every buffer's lclk side: every link retrains.
=====================  ============================================================

In the hclk domain a port's reset passes its ``reset_sync`` and then two plain
hclk flops. The port's hclk units and ``host_port_ready[P]`` take their reset
from the second flop, so the shared arbiter and host registers never see a
reset edge that is not aligned to hclk. ``host_port_ready[P]`` rises only when
both sides of P's buffers are out of reset.

While ``host_port_ready[P]`` is low, beats for P are accepted and discarded. A
packet of P that was leaving on the host bus ends with a beat that has
``host_up_last`` and ``host_up_error`` high.

Minimum reset length: 20 ns for ``port<P>_rst_n`` and ``host_rst_n``. That is
20 cycles of the slowest functional clock, enough for the two-edge reset
synchronizers, the two further hclk flops and every pipeline and handshake to
clear. Two ports that see the same inputs on the same clock edges, and whose
resets are asserted and released together, raise ``host_link_up`` in the same
hclk cycle.

After a port reset is released, the port's first up word leaves its transmit
pins at most 287 lclk cycles later. This holds at every point of the far
end's training cycle, with 6 ns of lane skew and every lane within 300 ppm,
when the far end is a port of the same kind that is training at the
release, acks as soon as it has matched, and no lane is received inverted.
A far end that is up at the release (a reset in mid-traffic) starts training
only once this port's training words have taken its link down, so its own
reaction comes on top of the bound. The port's own training cycles
start on the third lclk edge after the release and every 28 cycles after
that, and ``ack`` 1 can start only with one of them, so the bound is set by
the first own cycle after the latest match. The latest times, in lclk cycles
from the release, are:

===============================================================  =====
step                                                             cycle
===============================================================  =====
lane receivers count commas from their fifth rx edge             5
first far-end COM that every lane counts, at the earliest lane   33
third such COM, the pairing, at the latest lane (7 of skew)      96
match (lane receiver 6, elastic buffer 12, deskew 2, TS sets 9)  125
own training cycle that starts ``ack`` 1                         143
link up after five cycles with ``ack`` 1                         283
first up word on the transmit pins                               287
===============================================================  =====

A lane locks on its second COM and does not pass that COM on, so the deskew
pairs on the third. A release between the earliest and the latest lane's COM
of one word lets the latest lane lock a word early and leaves its next COM an
orphan at the deskew, but the pairing still comes on the third COM that the
earliest lane counts, inside the table. The match has 18 cycles to spare
before the own cycle at 143. A lane received inverted is found on the first
TS1 after the pairing, and the flip can cost that pairing, which adds
training cycles to the bound.

Scan
~~~~

Full scan in every domain. The partition has 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``), the top 12 of its own (6,546 flops, 518 to 565 a chain);
the partitions' chains are top ports (``port<P>_scan_in``). In the RTL the
scan outputs are tied low; replacement and stitching are done on the netlist.
Chains are at most 600 flops, one clock tree each where possible, with a
lockup latch where a chain changes tree, and no chain ends on a synchronizer's
first stage. In the top, hclk's 3,954 flops take seven chains, and the four
lclk trees of 648 flops each share five chains, tree after tree, with three
lockup latches. No top chain ends on a register that is the source of a
synchronized crossing: the top's scan outputs are timed on hclk in
functional mode, so such an end would be a crossing into a port.

The tester shifts at 100 MHz and takes 40% of the period on each side of the
scan ports: an input settles at most 4.0 ns after the edge and an output must
be stable 4.0 ns before the next one, and neither has a hold allowance (both
minimums are 0). Each level counts these budgets from the mean ``scan_clk``
arrival at its own registers, as its sign-off does: the partition from its
sinks, the top from the top's own sinks, with the partitions seen as their
views. The flat run of both levels keeps that point for the top's scan ports.
Its own mean would take in every partition register, which at FF lies about
50 ps later in the tree than the top's, and on the last layout that turned
the top's 19.4 ps of hold at ``scan_out[11]`` into a 26.3 ps miss. So ``make
flat-timing`` first finds the top's reference register on the top alone
(``scripts/scan_reference.tcl``, ``at_mean_arrival scan_clk``) and then times
the top's scan ports against it flat. The clock pin itself was tried as the
reference as well. It would have made the three runs agree by construction,
but every scan input would then need its whole insertion delay (up to 365 ps
at SS) in hold buffers, and the sign-off of the top does not take a pin
reference for these ports.

Power
-----

Both levels run from one 0.7 V supply (0.63 V at SS). The static drop limit of
2.5% per rail is shared between the levels, because their drops add: 1.0% in
the partition, whose grid is fed over its M5 supply pins, and 1.5% in the top.
Each SRAM counts 4 mW. The first routed partition dropped 0.46% on VDD and
0.49% on VSS at 23.5 mW of the bench's workload (``signoff run
signoff/link_port.toml --only power,ir``, runs/targets_and_scan.rst).
