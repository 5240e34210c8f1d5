PAITA-CRU interface
===================

The CRU has six torus link ports, an injection and an ejection stream to the
local cores, a register port and the test ports. This document gives every
port and register and what is seen at them, fully enough to verify the block
from. Each link and stream port is registered at its pin. All times are in
cycles of the port's own clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk_tree``
     - in
     - north
     - Tree clock, 1.0625 GHz (941 ps), locked to the link payload rate. Clocks the links, buffers, scheduler, combine tree, down path and route tables through clock controller A.
   * - ``clk_noc``
     - in
     - south
     - Fabric clock, 1.1 GHz (909 ps), asynchronous to ``clk_tree``. Clocks the stream ports through controller B.
   * - ``clk_reg``
     - in
     - north
     - Register-port clock, 100 MHz, asynchronous to both.
   * - ``scan_clk``
     - in
     - north
     - Test clock, 100 MHz, used in test mode only.
   * - ``rst_tree_n``
     - in
     - north
     - Tree-domain reset, asynchronous, active low.
   * - ``rst_noc_n``
     - in
     - south
     - Stream-domain reset, asynchronous, active low.
   * - ``rst_reg_n``
     - in
     - north
     - Register-domain reset, asynchronous, active low.

Each reset pin is caught asynchronously, at any phase, by a
synchronizer in its own domain, and the domain's logic enters and leaves
reset only at edges of that domain's clock: its registers see the reset from
the third edge after the pin falls until the fourth edge after it rises, or
one edge later when the pin changes within a setup time of an edge. A reset
of one domain alone must stay low for at least five cycles of that domain's
clock, so that its outputs are quiet before the pin rises. The
minimum lengths and what each reset clears are given in Resets below.

Link ports
----------

There are six link ports, ``link0`` to ``link5``. Links 0 to 2 are on the west
edge and 3 to 5 on the east edge. In the table ``<i>`` is the link number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``link<i>_rx_data[63:0]``
     - in
     - Received word.
   * - ``link<i>_rx_valid``
     - in
     - A word is on ``_rx_data`` this cycle.
   * - ``link<i>_rx_sop``
     - in
     - With ``_rx_valid``, the word is a packet header. Without it, the cycle carries a restart marker.
   * - ``link<i>_rx_vc``
     - in
     - Channel of the word: 0 up (contributions), 1 down (results). On a marker, 0 is a request and 1 a reply.
   * - ``link<i>_rx_err``
     - in
     - With ``_rx_valid``, the packet that this word belongs to was cut by a link restart upstream and must be treated as in error.
   * - ``link<i>_rx_credit[1:0]``
     - out
     - One-cycle credit pulses returned to the partner, bit 0 for the up channel and bit 1 for the down channel.
   * - ``link<i>_tx_data[63:0]``, ``_tx_valid``, ``_tx_sop``, ``_tx_vc``, ``_tx_err``
     - out
     - Transmitted word, with the same meanings as on the receive side.
   * - ``link<i>_tx_credit[1:0]``
     - in
     - Credit pulses from the partner, bit 0 up channel, bit 1 down channel.

A cycle on the link carries exactly one of the following.

.. list-table::
   :header-rows: 1

   * - ``_valid``
     - ``_sop``
     - ``_vc``
     - Meaning
   * - 0
     - 0
     - x
     - Idle
   * - 0
     - 1
     - 0
     - Restart request marker
   * - 0
     - 1
     - 1
     - Restart reply marker
   * - 1
     - 1
     - c
     - Header of a packet on channel c
   * - 1
     - 0
     - c
     - Data word of the packet on channel c

The two channels are interleaved word by word. Within a channel the words of
one packet are contiguous, so a header on channel c always follows the last
word of the previous packet on channel c. The transmitter gives the down
channel priority in every cycle, so a result never waits behind a
contribution. ``_err`` is meaningful only with ``_valid`` and is set on the
padding words of a packet closed by a restart (see Link restart).

Credits
~~~~~~~

Each channel is credit controlled, one credit per word. The up channel has
128 credits, one per entry of the receiver's link buffer. The down channel
has 53 credits, one per entry of the receiver's down FIFO. A receiver returns
one credit for each entry that it frees, at most one pulse per channel per
cycle, and returns the credits of all its free entries when a link comes up.
A transmitter never sends a word without a credit for it.

On the down channel a transmitter starts a packet only when it holds credits
for the whole packet (length + 1 words), so a down packet never waits for
credit once its header has been sent. Up packets are sent word by word as
credits allow. 53 down credits cover the longest packet (33 words), a credit
loop of 16 cycles and the 4 cycles from the edge on which a transmitter
registers a credit to the edge on which a header admitted with it reaches
its pins, so back-to-back down packets run at one word per cycle.

The link layer outside the block may add up to 4 register stages in each
direction. It delivers the words, markers and credit pulses of one direction
in the order sent. The credit loop, from the edge on which the CRU registers a
word at ``_tx_data`` to the edge on which it registers the credit for it at
``_tx_credit``, is at most 16 cycles when the partner frees the entry at once.

Link restart
~~~~~~~~~~~~

After a tree reset, or when its partner restarts, a link port goes through a
restart before it carries words. The port has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Words received
     - Credit pulses received
     - Sends
   * - Down
     - dropped
     - ignored
     - a request marker on entry and every 128 cycles
   * - Quiet
     - dropped
     - ignored
     - nothing
   * - Up
     - accepted
     - counted
     - words, markers and credits

.. list-table::
   :header-rows: 1

   * - Event
     - State
     - Action
   * - Tree reset
     - any
     - Enter Down. Transmit credits are 0.
   * - Request received
     - Down or Up
     - Close any partial packet received on this link, on both channels. Clear the transmit credits. Drop the rest of any partial packet being transmitted. Enter Quiet.
   * - Request received
     - Quiet
     - Ignored.
   * - Quiet for 32 cycles and closing done
     - Quiet
     - Send a reply marker, enter Up and return the credits of all free entries.
   * - Reply received 16 cycles or more after the port's last request left its pins
     - Down
     - Enter Up and return the credits of all free entries.
   * - Reply received less than 16 cycles after the port's last request left its pins
     - Down
     - Ignored. It answers an older request, and the partner will answer the latest one.
   * - Reply received
     - Quiet or Up
     - Ignored.

The 16 cycles of the reply rows are counted from the edge that puts the
request on the ``_tx`` pins to the edge that registers the reply at the
``_rx`` pins, so a reply on the pins 15 cycles after the request is taken and
one 14 cycles after it is ignored. A port replies 36 cycles after a request
reaches its ``_rx`` pins when it has nothing to close, and the port at the far
end of a link must take the same time.

A partial packet is closed by writing its missing data words into the
receiver's buffer as zeros with the error bit set, so the packet keeps its
announced length. Closing on the up channel may wait for buffer space, and the
port stays in Quiet until it is done. A packet of the down channel always has
room, because its whole length was credited. A result that contains a closed
packet's words carries the error bit on those words, and the ejection port
sets the error flag of its header (see Ejection stream). Every closed packet
counts once in ``COUNT_CUT``.

A link that is not Up is a destination that discards, so neither the
scheduler nor the down path ever waits for a link that is restarting. A down
packet admitted to the broadcast while a link of its down mask is not Up is
not sent to that link at all, even if the link comes Up while the packet is
being sent, and its other destinations get it without waiting. A link that
has just come Up can still be left out of the packets admitted in its first
cycle in Up. An up result whose header reaches the parent link's transmit port
while that link is not Up is dropped whole. Closing on the up channel
therefore waits only for the other contributors of the packets ahead of it in
the buffer, as any combining does. A partner in Down or Quiet drops every
word, so the packets that a port sends between the partner's reset and the
arrival of its request are lost whole, without an error flag, and so is a
packet that was admitted and is not yet on the pins when the request arrives.

A port sends no credit pulse in the cycle of its own reply marker. Credits
still owed when a port enters Quiet are dropped, because entering Up returns
every free entry.

``STATUS`` shows which links are Up.

Packets
-------

A packet is a header word followed by 0 to 32 data words. A packet with no
data words is a barrier.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 5:0
     - class
     - Class of the reduction, 0 to 63
   * - 10:8
     - op
     - Operation, see below
   * - 13:12
     - type
     - 0 unsigned integer, 1 signed integer, 2 FP64, 3 reserved
   * - 21:16
     - length
     - Number of data words, 0 to 32
   * - 24
     - error
     - The packet or a contribution to it is in error
   * - others
     - reserved
     - Sent as 0, ignored on receipt. A forwarded down header keeps them.

.. list-table:: Operations
   :header-rows: 1

   * - op
     - Name
     - Unsigned and signed integer
     - FP64
   * - 0
     - SUM
     - sum modulo 2^64
     - IEEE 754 sum, round to nearest even
   * - 1
     - MIN
     - unsigned or signed minimum
     - minimum
   * - 2
     - MAX
     - unsigned or signed maximum
     - maximum
   * - 3
     - AND
     - bitwise AND
     - bitwise AND
   * - 4
     - OR
     - bitwise OR
     - bitwise OR
   * - 5
     - XOR
     - bitwise XOR
     - bitwise XOR
   * - 6, 7
     - reserved
     -
     -

FP64 rules. Subnormal inputs and results are kept. A sum that overflows gives
an infinity of its sign. Any NaN input, and the sum of infinities of opposite
signs, give the canonical quiet NaN ``0x7FF8000000000000``. An exact zero sum
of operands of opposite signs is +0, and the sum of two -0 is -0. MIN and MAX
order -0 below +0, so MIN(-0, +0) is -0 and MAX(-0, +0) is +0.

Combining order. The contributors of a class are taken in port order (link 0
to link 5, then the local cores) and placed on the leaves of the combine tree,
leaf 0 first. The tree pairs leaves (0,1), (2,3), (4,5) at its first level and
pairs the results in the same way at each further level; a value without a
partner passes to the next level unchanged. Leaves without a contributor hold
the operation's identity (0 for integer SUM, OR and XOR, all ones for AND,
-0 for FP64 SUM, the largest value for MIN and the smallest for MAX, with +Inf
and -Inf for FP64), which leaves every result exactly as if the leaf were
absent, except that a NaN from a single contributor comes out as the
canonical NaN. The block is built with ``LEAVES`` leaves (the ``ID`` register
gives the number). A class with more contributors than leaves is combined in
two passes at half rate: the first pass combines the first ``LEAVES``
contributors, and the second pass combines that result, as leaf 0, with the
remaining contributors on leaves 1 onwards. The result depends only on the
values, the contributor set and ``LEAVES``, never on arrival times.

Result header. The result of a class has the class, op, type and length of its
contributions and error = 1 if any contribution's header had error set.
Reserved bits are 0.

Errors. The CRU never stalls on a malformed packet.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - The contributions' headers differ in op, type or length, or op or type is reserved
     - Every contribution is consumed. The result is a barrier (length 0) with the class, the op and type of the lowest-numbered contributor, and error = 1.
     - ``COUNT_MISMATCH``
   * - Up packet of a class with no valid route, or from a source not in its contributor mask
     - The packet is consumed and no result is produced.
     - ``COUNT_UNROUTED``
   * - Down packet of a class with no valid route, or not from the class's parent link (or, at the root, from the root result)
     - The packet is consumed and not broadcast.
     - ``COUNT_UNROUTED``
   * - Length field above 32
     - Taken as 32, error set.
     - ``COUNT_MISMATCH``, once per result set that holds such a contribution; a forwarded down packet is not counted
   * - Packet closed by a restart
     - See Link restart.
     - ``COUNT_CUT``

A missing contribution is waited for without limit. ``STATUS`` reports a
source whose head packet has waited longer than ``WAIT_LIMIT`` cycles, and
the ``FLUSH`` command discards the head packets of one class.

Routes
~~~~~~

Each of the 64 classes has a route word.

.. list-table:: Route word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - contributors
     - Bit i for link i, bit 6 for the local cores
   * - 9:7
     - parent
     - Link of the parent, 0 to 5 (ignored at the root)
   * - 10
     - root
     - This node is the root of the class
   * - 17:11
     - down
     - Destinations of the down broadcast: bit i for link i, bit 6 for the local cores
   * - 18
     - valid
     - The route is in use
   * - 27:19
     - reserved
     - Stored and read back

At a node that is not the root, the result goes to the parent link's up
channel, and down packets of the class are accepted only from the parent
link's down channel. At the root, the result goes straight to the down
broadcast.

Software must keep four rules that the hardware can't keep alone.

1. Classes in flight at once that share an up link in the same direction at
   some node have equal contributor sets at that node.
2. Down trees in flight at once use no cycle of link channels (for example,
   each leaves its root in dimension order and never crosses a ring's
   dateline).
3. A node has at most six sources for a full-rate class. A seventh source is
   allowed and is combined in two passes at half rate.
4. The cores of every node inject packets of classes in flight at once in one
   machine-wide order.

A class whose heads can't meet because a rule was broken shows in
``STATUS`` and is recovered with ``FLUSH``.

Injection stream
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``axis_in_tdata[63:0]``
     - in
     - Word from the cores
   * - ``axis_in_tvalid``
     - in
     - AXI4-Stream valid
   * - ``axis_in_tlast``
     - in
     - Last word of a packet
   * - ``axis_in_tready``
     - out
     - AXI4-Stream ready, driven from a register

All four are on ``clk_noc``. A word is transferred on a rising edge where
``tvalid`` and ``tready`` are both high. The first word of a packet is its
header. The packet ends at the word with ``tlast`` or at its 33rd word,
whichever comes first. If the number of data words differs from the header's
length, the packet is delivered with its length set to the number of data
words and its error flag set; words after a 33rd word up to and including the
next ``tlast`` are dropped, and the packet's error flag is set. The injection buffer holds 128 words and passes
only whole packets to the tree side. ``tready`` is low while the stream domain
is in reset, while the tree domain is in reset or flushing the injection
buffer, and while the buffer has no room.

Ejection stream
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``axis_out_tdata[63:0]``
     - out
     - Word to the cores
   * - ``axis_out_tvalid``
     - out
     - AXI4-Stream valid
   * - ``axis_out_tlast``
     - out
     - Last word of a packet
   * - ``axis_out_tready``
     - in
     - AXI4-Stream ready

All four are on ``clk_noc``, and the outputs come from registers. A packet
is its header followed by its data words, with ``tlast`` on the last word
(on the header of a barrier). Once ``tvalid`` is high it stays high, with
``tdata`` and ``tlast`` unchanged, until the word is taken, and a packet is
never cut except by a stream-domain reset. The ejection buffer holds 128
words and publishes only whole packets to the stream side. The header's error
flag is set if any word of the packet carried the error bit. Packets leave in
the order in which the down path admitted them.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1 write, 0 read
   * - ``reg_addr[7:0]``
     - in
     - Register address (word address)
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge, from a register
   * - ``reg_rdata[31:0]``
     - out
     - Read data, from a register, valid while ``reg_ack`` is high

All are on ``clk_reg``. The port uses a four-phase handshake. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. The CRU raises ``reg_ack`` when the
access has taken effect in the tree domain, and for a read with
``reg_rdata`` valid. The requester then lowers ``reg_req``, and the CRU
lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. The
accesses are therefore strictly one at a time, in the order issued.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - R
     - 0x4352_01LL
     - Bits 31:16 ``0x4352``, bits 15:8 version 1, bits 7:0 ``LEAVES``
   * - 0x01
     - ``STATUS``
     - R
     - 0
     - Bits 5:0 link i is Up. Bit 8 a head packet has waited longer than ``WAIT_LIMIT``, counted from when its header is at the head of its source, while its class is not being issued. Bits 11:9 the lowest-numbered such source (6 is the local cores). Bits 21:16 the class of its head packet.
   * - 0x02
     - ``WAIT_LIMIT``
     - RW
     - 0xF_FFFF
     - Bits 19:0, in tree cycles
   * - 0x03
     - ``FLUSH``
     - W
     -
     - Bits 5:0 a class. Every up source (link buffer or injection buffer) whose head packet is of this class discards that packet, including words still to arrive; down packets are not discarded. Reads 0.
   * - 0x04
     - ``COUNT_MISMATCH``
     - RW
     - 0
     - Bits 15:0, result sets combined from differing or malformed headers. A write clears it.
   * - 0x05
     - ``COUNT_UNROUTED``
     - RW
     - 0
     - Bits 15:0, packets dropped for want of a route, up and down. A write clears it.
   * - 0x06
     - ``COUNT_CUT``
     - RW
     - 0
     - Bits 15:0, packets closed by a link restart. A write clears it.
   * - 0x07
     - ``COUNT_FLUSHED``
     - RW
     - 0
     - Bits 15:0, head packets discarded by ``FLUSH``. A write clears it.
   * - 0x40 to 0x7F
     - ``ROUTE[c]``
     - RW
     - valid 0
     - Route word of class c = address - 0x40, bits 27:0

Counters wrap at 2^16. Other addresses read 0 and ignore writes; every access
is acknowledged.
Write data outside a register's field is ignored, so ``reg_wdata[31:28]``
is never read.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``test_mode``
     - in
     - 0 functional, 1 test. Changed only with both controllers set to 0 pulses and ``scan_en`` high.
   * - ``scan_en``
     - in
     - 1 shift, 0 capture. Changed only while ``scan_clk`` is low.
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - Scan chains, one clock domain each
   * - ``occ_tree_pulses[2:0]``, ``occ_noc_pulses[2:0]``
     - in
     - Capture pulses, 0 to 4, emitted by controllers A and B after ``scan_en`` falls

The test protocol and the scan chains are described in the plan under
Clocks, resets and test.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A route write and a header of the same class
     - The header sees the old route if its lookup is before the write's first cycle, and the new route otherwise. A down header uses the route of the cycle of its lookup; the write never delays a down lookup.
   * - A route read and scheduling
     - The scheduler waits one cycle.
   * - ``FLUSH`` and a packet arriving behind the head
     - Only packets whose header is at the head of its source when the command takes effect are discarded. A packet of the class arriving later is kept.
   * - ``FLUSH`` while the class is being combined
     - The command takes effect at the end of that packet, and then discards the next head packets of the class, if any.
   * - A register read and write
     - Accesses are one at a time, in order.
   * - A write to a counter and an event that counts
     - The write wins; the event is lost.
   * - A restart marker and a credit pulse in one cycle
     - The credit counts if the port is Up before the marker is taken. A request received in Up clears all credits, so a credit in that cycle is cleared with them.
   * - A request marker received while sending a packet
     - The rest of the outgoing packet is dropped; the partner closes it.
   * - A down packet and a link of its down mask that is not Up
     - The link is left out of that packet, and the packet goes to its other destinations. See Link restart.
   * - An up result and a parent link that is not Up
     - The result is dropped whole at the link's transmit port.
   * - Two down headers from different links in one cycle
     - One is looked up in the next cycle, the other one cycle later. The order between them is free.
   * - Two admitted down packets for different destinations
     - Their words interleave in the broadcast stage, one word per cycle. The order is free.
   * - Up results and down words for one link in one cycle
     - The down word is sent first.
   * - A reset and a transfer
     - No port accepts a transfer while the logic behind it is in reset. See Resets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_tree_n``
     - Link ports (to Down), link buffers and down FIFOs, scheduler, combine tree, down path, routes (all become invalid), counters, ``STATUS``, ``WAIT_LIMIT``. Unpublished words of the ejection buffer are dropped, and the injection buffer is flushed: every packet published to the tree side is discarded.
     - The stream side's state and the register side's handshake.
   * - ``rst_noc_n``
     - Stream ports. Unpublished words of the injection buffer are dropped, and the ejection buffer is flushed. A packet is published at the second ``clk_noc`` edge after the one that takes its last word, and a stream reset that reaches the logic by that edge (from the third edge after its pin falls) drops it.
     - Tree-side state, including packets the tree side is still writing, which it completes and publishes.
   * - ``rst_reg_n``
     - The register side of the handshake.
     - Every register in the tree domain.

While ``rst_tree_n`` is low or the injection buffer is being flushed,
``axis_in_tready`` is low. Link words and credit pulses are dropped. A
register request is held until the tree domain is out of reset and then
served. While ``rst_noc_n`` is low, ``axis_in_tready`` and
``axis_out_tvalid`` are low. While ``rst_reg_n`` is low, ``reg_ack`` is low.

These hold from the sixth edge of a domain's clock after its reset pin
falls. At power-up the outputs of a domain are undefined until then: the
domain's clock mux opens its functional branch within two falling edges of
the clock, the reset's assertion then passes two registers, during which the
domain runs from its power-up state, and the output registers are cleared
synchronously, one stage behind the reset of the logic that feeds them. The partners must ignore the link, stream and register
outputs of the CRU for those six edges, as
they do while their own logic is in reset. A reset during operation, with the
muxes open, quiets the outputs within five edges.
A request that is present when a reset ends is served once the domain is out
of reset.

Minimum reset lengths are given in the plan under Resets.
