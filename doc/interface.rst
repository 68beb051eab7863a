Link port slice interface
=========================

The slice ``link_slice`` joins four 8-lane link ports to one 256-bit host bus.
Each port is the partition ``link_port``, placed as ``u_port0`` to
``u_port3``. This document gives what is seen at the ports and registers of
both levels. The link format, the training steps and the credit rules are in
the *Link port slice specification*, and the numbers given there are not
repeated here.

Top ports
---------

Per port P (0 to 3) and lane L (0 to 7):

===============================  ====  =====  ==============  =====================================================
name                             dir   width  clock           meaning
===============================  ====  =====  ==============  =====================================================
``port<P>_phy_rx_clk_<L>``       in    1      own             recovered clock of lane L
``port<P>_phy_rx_data_<L>``      in    10     rx clock L      received symbol, bit 0 first on the line
``port<P>_phy_rx_valid_<L>``     in    1      rx clock L      the PHY has bit lock on lane L
``port<P>_phy_tx_data_<L>``      out   10     ``lclk``        symbol to send, registered
``port<P>_phy_tx_idle_<L>``      out   1      ``lclk``        lane L in electrical idle (lane disabled, or during and just after a reset)
``port<P>_lclk``                 in    1      own             link clock, 1.0 GHz
``port<P>_rst_n``                in    1      asynchronous    port reset, active low
``port<P>_scan_in``              in    16     ``scan_clk``    scan chain inputs of the partition
``port<P>_scan_out``             out   16     ``scan_clk``    scan chain outputs of the partition
===============================  ====  =====  ==============  =====================================================

Host side and test:

===========================  ====  =====  ============  ==========================================================
name                         dir   width  clock         meaning
===========================  ====  =====  ============  ==========================================================
``hclk``                     in    1      own           host clock, 1.1 GHz
``host_rst_n``               in    1      asynchronous  host reset, active low
``host_up_valid``            out   1      ``hclk``      an up beat is on the bus
``host_up_ready``            in    1      ``hclk``      the adapter takes the up beat in this cycle
``host_up_data``             out   256    ``hclk``      up beat, word 0 in bits 63:0
``host_up_port``             out   2      ``hclk``      port of the up beat
``host_up_last``             out   1      ``hclk``      last beat of a packet
``host_up_count``            out   2      ``hclk``      valid words in the beat minus one
``host_up_error``            out   1      ``hclk``      the packet was cut by a port reset (with ``host_up_last``)
``host_down_valid``          in    1      ``hclk``      a down beat is on the bus
``host_down_ready``          out   1      ``hclk``      the slice takes the down beat in this cycle
``host_down_data``           in    256    ``hclk``      down beat, word 0 in bits 63:0
``host_down_port``           in    2      ``hclk``      port of the down beat
``host_down_last``           in    1      ``hclk``      last beat of a packet
``host_down_count``          in    2      ``hclk``      valid words in the beat minus one
``host_down_credit``         out   1      ``hclk``      one down credit returned
``host_down_credit_port``    out   2      ``hclk``      port of the returned credit
``host_port_ready``          out   4      ``hclk``      port P and both sides of its buffers are out of reset
``host_link_up``             out   4      ``hclk``      ``link_up`` of port P, synchronized to ``hclk``
``scan_clk``                 in    1      own           scan shift clock, 100 MHz
``scan_enable``              in    1      ``scan_clk``  shift enable of every chain
``test_mode``                in    1      static        every clock root takes ``scan_clk``, reset synchronizers held released
``scan_in``                  in    12     ``scan_clk``  scan chain inputs of the top
``scan_out``                 out   12     ``scan_clk``  scan chain outputs of the top
===========================  ====  =====  ============  ==========================================================

Partition ports
---------------

The PHY ports of ``link_port`` are the top's ``port<P>_phy_*`` ports without
the prefix. Every other partition port is synchronous to ``lclk``, driven
straight from a register and captured straight into one.

===============  ===  =====  ============  ========================================================
name             dir  width  clock         meaning
===============  ===  =====  ============  ========================================================
``rst_n``        in   1      async         port reset combined with the host reset in the top
``recv_valid``   out  1      ``lclk``      a received word of a data packet
``recv_data``    out  64     ``lclk``      header or payload word, the CRC word is not passed on
``recv_last``    out  1      ``lclk``      last payload word of the packet
``recv_drop``    out  1      ``lclk``      with ``recv_last``, the packet failed its CRC, had a code error or was cut
``recv_freed``   in   9      ``lclk``      words freed in the receive buffer, modulo 512
``send_valid``   in   1      ``lclk``      a word of the send stream
``send_data``    in   64     ``lclk``      header or payload word
``send_last``    in   1      ``lclk``      last payload word of the packet
``send_ready``   out  1      ``lclk``      at least five entries of the input FIFO are free
``link_up``      out  1      ``lclk``      the link is in ``up``
``scan_clk``     in   1      own           as at the top
``scan_enable``  in   1      ``scan_clk``  as at the top
``test_mode``    in   1      static        as at the top
``scan_in``      in   16     ``scan_clk``  chain inputs
``scan_out``     out  16     ``scan_clk``  chain outputs, tied low in the RTL
===============  ===  =====  ============  ========================================================

Because ``send_ready`` is registered on both sides of the boundary, the top
may push up to four more words after it sees ``send_ready`` low. The top sends
a packet's words back to back while ``send_ready`` is high, and a packet never
starts before all of it is in the send buffer. ``recv_valid`` can be high in
any cycle while the link is up, and the top never holds it off.

Host bus
--------

Beats
~~~~~

A packet of one port crosses the host bus as its ``1 + length`` words
(header, then payload), four words a beat. Word k of a beat is in bits
``64k+63:64k``. The header word is word 0 of the packet's first beat, every
beat but the last is full, and ``count`` gives the valid words of the last
beat minus one. Words above ``count`` are undefined. The CRC word never
crosses the host bus. For example, a data packet of length 5 is six words:
one full beat and a last beat with ``count`` 1.

Both directions use valid and ready in the usual way: a beat moves in a cycle
where valid and ready are both high, and valid, data, port, last and count
hold until it moves.

Up direction
~~~~~~~~~~~~

Beats of different ports interleave beat by beat, round robin over the ports
that have a beat ready. The beats of one port keep their order, and a port's
next packet starts only after the last beat of the packet before. The order
between ports is free and the adapter must not depend on it. Only good data
packets are passed up. The header word is passed as received, so its tag and
length are those of the far end and the charged and freed fields are those
of the link.

Down direction
~~~~~~~~~~~~~~

The adapter sends a packet of one port as ``ceil((1 + length) / 4)`` beats,
with the length taken from the header word. The slice uses only the length
and tag of the header word. The adapter must obey these rules:

* It sends a beat for a port only against a credit for that port. One credit
  covers one beat, whatever its count.
* It sends a port at most one beat in any two ``hclk`` cycles.
* While ``host_port_ready[P]`` is low it holds its credits for P at zero,
  ignores strobes for P and abandons the packet that it had open for P.

``host_down_ready`` comes from a register and is the same for every port, so
the adapter can't see one port's state in it. It is low only while the
``hclk`` domain is in reset. A beat for a port whose ``host_port_ready`` is
low is accepted and discarded.

The slice returns one credit per strobe, at most one strobe per cycle, round
robin over the ports with two free rows. A last beat of one or two words takes
one row, and the row that it leaves unused is counted free at once. After
``host_port_ready[P]`` rises, the slice returns the whole send buffer (64
credits) and sends the first strobe no earlier than the cycle after the rise.

Full rate
~~~~~~~~~

Each port moves one row (two words) per ``hclk`` cycle between its buffer and
the host bus, more than twice the link's one word per ``lclk`` cycle, so a
port alone never limits itself. The limit is the shared bus when all four
ports are busy. A packet of ``n = 1 + length`` words takes ``n + 1`` link
words (with its CRC) but ``ceil(n / 4)`` whole beats, because its last beat is
sent whole whatever its count. Four busy ports keep the full link rate when

.. math::

   4 \cdot \lceil n / 4 \rceil \cdot T_{hclk} \le (n + 1) \cdot T_{lclk},
   \quad\text{that is}\quad 4 \lceil n / 4 \rceil \le 1.1\,(n + 1).

=========  =========  ======  ===================  ===========================
length     n          beats   bus load (beats)     rate with four busy ports
=========  =========  ======  ===================  ===========================
1          2          1       4 per 3 ns           82%
2          3          1       4 per 4 ns           full
5          6          2       8 per 7 ns           96%
7          8          2       8 per 9 ns           full
16         17         5       20 per 18 ns         99%
17 to 32   18 to 33   5 to 9  at most 1.09 per ns  full
=========  =========  ======  ===================  ===========================

The shortest packet that keeps every port at full rate is therefore length 2
(three words, one beat). Lengths 1, 4, 5, 8, 12 and 16 fall short by the
partial last beat, and every length from 17 up is at full rate. The skip and
credit packets on the link only add margin. A workload that measures full
rate must use lengths for which the rule holds.

Status and resets
~~~~~~~~~~~~~~~~~

``host_port_ready[P]`` falls no later than the third ``hclk`` edge after
``port<P>_rst_n`` or ``host_rst_n`` falls, because the reset passes the
asynchronous assertion of its reset synchronizer and then two plain ``hclk``
flops. It rises only when both sides of port P's buffers are out of
reset. ``host_link_up[P]`` is ``link_up`` of port P through a two-flop
synchronizer and an output register, so it follows ``link_up`` on the third
``hclk`` edge after ``link_up`` changes. It shows a retrain without reset. In
a reset it falls no later than the third ``hclk`` edge after the first
``lclk`` edge of the reset.

A packet of P that was leaving on the up bus when P's reset reached ``hclk``
ends with a beat that has ``host_up_last`` and ``host_up_error`` high. A
packet is leaving when some but not all of its beats have been granted into
the two pin-register banks. Beats already in the banks still go out, and the
error beat follows them. The error beat's data and count are undefined. No
other beat has ``host_up_error`` high.

``CODE_ERRORS`` counts words only while the deskew is aligned and the link
is in ``train`` or ``up``. Words in ``train`` count, so a lane received
inverted adds a few words after each reset, before its polarity is
detected. A burst of violations that takes a lane out of lock brings the
link down, so it counts only the words before that.

While ``host_rst_n`` is low the adapter takes no up beat and sends no down
beat. The slice's pin registers clear on the first ``hclk`` edge after the
reset asserts, so ``host_up_valid`` can still be high at that edge.

Registers
---------

The port registers are written and read only by configuration requests from
the far end of the link. They belong to the port and are reset by its reset.
Addresses are byte addresses, and an unlisted address reads as zero and
ignores writes.

=======  =====================  ====  ===============  ===========================================================
address  name                   kind  reset            fields
=======  =====================  ====  ===============  ===========================================================
``00``   ``ID``                 RO    ``4C50_0001``    [31:0] port identity
``04``   ``LANE_ENABLE``        RW    ``FF``           [7:0] lane L enabled
``08``   ``POLARITY``           RW    ``000``          [7:0] override polarity of lane L, [8] override enable
``0C``   ``CREDIT_LIMIT``       RW    ``100``          [11:0] send credit limit in words, signed
``10``   ``STATUS``             RO    ``0``            [0] link up, [1] aligned, [15:8] detected polarity,
                                                       [23:16] lanes locked
``14``   ``CODE_ERRORS``        RC    ``0``            [15:0] deskewed words with a code violation or disparity error on any lane
``18``   ``CRC_ERRORS``         RC    ``0``            [15:0] packets that failed their CRC, not those dropped for a code error alone
``1C``   ``DROPPED_REQUESTS``   RC    ``0``            [15:0] configuration requests dropped
=======  =====================  ====  ===============  ===========================================================

Bits not listed read as zero and ignore writes. A write to an RO register is
ignored. An RC register is a 16-bit counter that stops at ``FFFF`` and is
cleared by any write, whatever the data. ``CREDIT_LIMIT`` holds the 12 bits as
written, and the transmit side reads it as a signed value clamped to 0 to 256,
so a negative value stops data packets and a value above 256 acts as 256. In
``STATUS``, aligned means that all eight lanes are enabled and the deskew is
locked, a polarity bit is 1 for a lane received inverted, and a locked bit is
1 for a lane whose comma alignment is locked.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration request and its response each carry one payload word:

=======  ==============================================================
bits     request and response payload
=======  ==============================================================
63       write flag
62:40    zero
39:32    byte address
31:0     write data in a request, the register after the write in a
         response
=======  ==============================================================

A read returns the register's value, and a write returns the value after the
write (zero for a counter). The response repeats the request's write flag and
address.

Where requests meet
-------------------

=======================================================  ===================================================================
case                                                     outcome
=======================================================  ===================================================================
request while a response waits to be sent                the new request is dropped, not executed, and counted in
                                                         ``DROPPED_REQUESTS``
request that fails its CRC                               dropped and counted in ``CRC_ERRORS`` only, no response
counter write and counter event in one cycle             the write wins, the event is not counted
counter at ``FFFF`` and a further event                  the counter stays at ``FFFF``
``LANE_ENABLE`` or ``POLARITY`` write                    the response goes out with the new value, then the link
                                                         retrains with the new setting
a link loss while a response waits                       the response is lost with the link. A ``LANE_ENABLE`` or
                                                         ``POLARITY`` write still applies at that retrain, and any other
                                                         write has already taken effect.
link not up 4,096 cycles after the retrain of the write  ``LANE_ENABLE`` returns to ``FF`` and ``POLARITY[8]`` to 0, and
                                                         the link trains again
``CREDIT_LIMIT`` write below the words outstanding       no data packet starts until the freed count brings the
                                                         outstanding words plus the next packet within the new limit
``recv_drop`` with ``recv_last``                         the drop wins, the packet is rewound and never committed
two ports with an up beat ready in one cycle             one is granted, round robin, the other waits, order free
credit strobe for P while ``host_port_ready[P]`` is low  not sent by the slice, ignored by the adapter
credit strobe in the cycle ``host_port_ready[P]`` rises  not sent, the first comes a cycle later
down beat for P while ``host_port_ready[P]`` is low      accepted and discarded
``port<P>_rst_n`` during an up packet of P               the packet ends with ``host_up_error``, other ports go on
``host_rst_n``                                           every port's link goes down and retrains, both buffers of every
                                                         port are emptied, ``host_port_ready`` falls for all ports
=======================================================  ===================================================================
