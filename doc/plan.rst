PAITA-CRU plan
==============

The collective reduction unit (CRU) sits on every node of the machine and
takes part in up to 64 class-routed trees. On the way up it waits until every
contributor named in a class route has delivered word k of a packet, combines
those words in a fixed order and sends the result to the parent link. At the
root, and on the way down at every other node, it broadcasts the result to
the child links and the local cores. The block is one flat level, ``cru``,
implemented in ASAP7 and signed off at 941 ps (1.0625 GHz) at the slow
corner. This document is its specification. The ports, registers and the
behaviour seen at them are in the interface document (PAITA-CRU interface),
which this plan does not repeat.

Normal operation
----------------

A reduction of class 5 at a node whose route names links 1 and 2 and the
local cores as contributors, with link 0 as parent, runs as follows. Each
child sends its packet (a header and up to 32 data words) on the up channel
of its link, and the cores send theirs on the injection stream. The receive
ports write the words into their link buffers in arrival order. The
scheduler sees that the heads of all three contributors hold a class 5
header, checks that op, type and length agree, and issues the result header.
From then on it issues data word k as soon as all three hold it. Each issued
word is read from the three buffers, placed on leaves 0, 1 and 2 of the
combine tree (link 1, link 2, local, in port order), combined, and sent to
link 0's up channel. The parent does the same one level up. At the root the
result is not sent up but enters the down path, which broadcasts it to the
links and cores in the class's down mask. A node below receives it on the
down channel of its parent link and broadcasts it further.

The up path runs at one word per cycle (68 Gb/s) when every contributor
keeps up, and the down path does the same at the same time. A packet may
start before its contributors' last words have arrived, so the latency of a
reduction follows the slowest contributor, word by word.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Receive port (6)
     - ``cru_link_rx``, ``cru_down_fifo``
     - Pin registers, channel split, up words into the link buffer, down words into a 53-word flop FIFO with a bypass, credit return, link restart
   * - Transmit port (6)
     - ``cru_link_tx``
     - Markers, word-level channel arbitration with the down channel first, credit counters, pin registers
   * - Scheduler
     - ``cru_align``, ``cru_leaf_select``
     - Head-of-buffer class match, issue of word k when all contributors hold it, header checks, two passes, flush, wait status, result queue
   * - Combine tree
     - ``cru_combine_tree``, ``cru_combine_node``, ``cru_fp64_add``, ``cru_fp64_minmax``
     - ``LEAVES`` - 1 two-input nodes in a fixed shape, three pipeline stages each
   * - Down path
     - ``cru_down``
     - Route lookup, whole-packet admission, broadcast to the transmit ports and the ejection buffer
   * - Streams
     - ``cru_inject``, ``cru_eject``, ``cru_cdc_fifo``
     - AXI4-Stream ports and the two-clock buffers
   * - Route tables
     - ``cru_route``
     - Two copies of the 64 routes, one for the scheduler and one for the down path
   * - Register port
     - ``cru_reg_port``
     - Four-phase handshake, the crossing into the tree domain, the register map
   * - Clock controllers
     - ``cru_occ``, ``cru_clock_mux``
     - Glitch-free muxes and pulse generators at the roots of the clock trees
   * - Wrappers
     - ``cru_ram_1r1w_128x64``, ``cru_ram_1rw_64x28``, ``cru_clock_gate``, ``cru_sync``, ``cru_reset_sync``
     - The only modules that instantiate kit cells or macros

Up path
~~~~~~~

Each receive port writes its up words into a 128-word link buffer
(``fakeregfile_128x64``) in arrival order and keeps an error bit for every
entry beside it in flops. The injection buffer is the seventh source. The
scheduler reads only the heads of the buffers. For each source it holds the
head packet's header in a register, taken from the receive port's record of
the last header written or read ahead through the buffer's read port in the
cycle in which the previous header was issued, which needs no buffer read.
It takes one candidate class at a time from the heads in round-robin
order, looks it up in its copy of the route table and starts it when every
contributor's head packet is of that class. A candidate takes about five
cycles from lookup to start, which is hidden behind the packet in progress
for packets of 7 words or more, so back-to-back packets of that length run
at full rate; back-to-back barriers take about 8 cycles each.

The result header is made by the scheduler (class, op, type and length of
the contributions, and the OR of their error flags) and travels beside the
tree in a delay line, so the tree combines data words only. A word is issued
only when the result queue behind the tree has room for it and for every
word already in flight, so the tree never stalls. The result queue drains to
the parent link's transmit port or, at the root, into the down path.

Up-path stages, in tree cycles: receive pin register, buffer write, issue
and buffer read, read-data register at the macro, leaf select, the tree
(three stages per level, so 6 cycles with 4 leaves and 9 with 5 or 6),
result queue, transmit skid register, transmit pin register. The up latency
is not bounded by the requirements.

Two passes. With more contributors than leaves, the scheduler issues each
word twice. The first pass combines the first ``LEAVES`` contributors in port
order. The second pass puts that result on leaf 0 and the other contributors
on leaves 1 onwards. The first pass's result is fed back from the tree
output at a fixed latency, so the two passes interleave and such a class runs
at half rate. Because the tree shape depends only on ``LEAVES`` and the
contributor count, the result is the same however the arrivals are skewed.

Combine tree
~~~~~~~~~~~~

The tree has ``LEAVES`` - 1 nodes. The first level pairs leaves (0,1), (2,3)
and (4,5); each further level pairs the previous level's results in the same
order, and a value without a partner waits three stages and passes on. With
six leaves node 4 combines node 3 = (node 0, node 1) with node 2. Every node
has three pipeline stages for every operation, so the whole tree has one
latency. Unused leaves hold the operation's identity, which is exact for
every operation (for FP64 sum, x + (-0) = x for every x that is not a NaN).
Stage 1 only registers the operands, one shared comparison of their low 63
bits, the MIN/MAX choice and the FP64 exponent distance, so that the leaf
registers drive few gates. Stage 2 selects the integer and bitwise results
and, for FP64 sum, aligns, adds and predicts the leading zeros. Stage 3
rounds a result that moved at most two places, or normalizes one that lost
three or more leading zeros and needs no rounding.

Down path
~~~~~~~~~

Each receive port puts down words into a 53-word flop FIFO. When the FIFO is
empty and the down path is idle, a header bypasses it and its class goes to
the down route table at the same edge at which the header enters the FIFO's
head register.

.. list-table:: Down-path bound, 6 cycles from parent-link pins to child-link pins
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Receive pin register at the parent's edge
   * - 1
     - Header class to the down route table, the word into the head register
   * - 2
     - Down mask decoded and registered
   * - 3
     - Broadcast register near the die centre
   * - 4
     - Channel arbitration register in the child's transmit port
   * - 5
     - Transmit pin register; the word is on the pins in the next cycle

A down packet's destinations are the links of its down mask that are Up, and
the cores. It enters the broadcast stage only when every destination has room
for the whole packet: each of those child links holds down credits for
length + 1 words and has no other packet in progress on its down channel, and
the ejection buffer has room for length + 1 words and no other packet in
progress. A link that is not Up is left out, and likewise an up result for a
parent link that is not Up is dropped at its transmit port, because the
partner drops every word until the link is Up again. If the down path or the
scheduler waited for such a link instead, the link's own closing, which may
need buffer space that only the scheduler frees, could never end. From then on its words go through as they arrive, one
word per cycle shared among the admitted packets, and never wait for credit.

Whole-packet admission is what keeps broadcasts from deadlocking each other
(second review, case 1). Word-by-word admission lets two classes rooted at
different nodes own the ejection streams of two common children in opposite
orders, with the words that each is missing stuck behind the other. With the
whole packet credited before the header leaves, no packet waits for credit
in mid-flight, and a packet in progress waits only for its own source. The
down FIFO is sized for this rule at full rate: one packet of 33 words, the
16-cycle credit loop outside the block, and 4 cycles inside the sender from
the register that counts a returned credit to the pins of a header admitted
with it (credit counter, admission into the broadcast register, channel
arbitration register, pin register), which is 53 words. A FIFO below 33
words deadlocks, and one below 53 leaves a gap between packets: with 49
words the workload measured 64,166 Mb/s and with 51 words 66,021 Mb/s,
against 68,013 Mb/s with 53.

Link restart
~~~~~~~~~~~~

The restart protocol is in the interface document. Its request and reply
markers are distinguished by ``_vc`` (second review, case 5): a request is
answered by every port that is Down or Up, a reply is never answered, and a
port that is Down repeats its request every 128 cycles, so a request lost
while the partner is in reset is sent again. A reply that answers an older
request can still cross the port's latest request on the link, when the
port is reset again during the partner's quiet time or when the partner's
quiet time stretches past 128 cycles while it waits for buffer space to
close a packet. Taken in Down, such a reply would mix the credits of two
incarnations of the partner. The protocol model found both cases (see
PAITA-CRU protocol models), so a port in Down ignores a reply that arrives
less than 16 cycles, one round trip, after its last request left its pins.
The quiet
time of 32 cycles is twice the credit loop, so every credit pulse and word of
the partner's old state has arrived and been dropped before the link comes
up.

A packet cut by a restart is closed with zero words that carry the error bit
(second review, case 3). The bit travels with every result word that they
contribute to, on the links as ``_err``, and the ejection buffer, which
writes each packet's header last, sets the header's error flag before it
publishes the packet.

Route rules
~~~~~~~~~~~

The interface document states four rules that software must keep. The first
comes from the scheduler reading only buffer heads: if two classes share an
up link at a node but have different contributor sets there, one node can
combine them in one order and its sibling in the other, and the parent's
heads never match. The fourth comes from the same mechanism at the leaves,
where the cores' injection order decides the order in the buffers (second
review, case 4). The second comes from down packets owning their
destinations while they pass: a cycle of link channels among trees in flight
could close a loop of owners. The third keeps full-rate classes within the
leaves.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Controller
     - Domain
   * - ``clk_tree``
     - 941 ps
     - node PLL
     - A (``u_occ_tree``)
     - links, buffers, scheduler, tree, down path, route tables, registers
   * - ``clk_noc``
     - 909 ps
     - fabric PLL, asynchronous
     - B (``u_occ_noc``)
     - stream ports and the far sides of the two-clock buffers
   * - ``clk_reg``
     - 10 ns
     - asynchronous
     - glitch-free mux ``u_mux_reg``
     - register-port handshake
   * - ``scan_clk``
     - 10 ns
     - test controller
     - into A, B and ``u_mux_reg``
     - shift, and capture of the register domain

Each controller has a glitch-free mux that switches on ``test_mode`` alone
while both its inputs run. In functional mode it passes the PLL clock. In
test mode its input is the OR of ``scan_clk`` gated by ``scan_en`` and a
clock gate on the PLL clock that passes exactly ``occ_*_pulses`` pulses (0 to
4) once a synchronized ``scan_en`` has fallen. The mux output is the root of
the domain's clock tree in every mode. The test-side select flops of each mux
are cleared asynchronously by the domain's reset pin, so a mux that powers
up with its test side selected still opens its functional side on the PLL
clock (second review, case 2). The reset synchronizers are bypassed in test
mode, so the tester never resets a domain during a test.

The tester protocol: with ``scan_clk`` low, set ``scan_en`` high, then
``test_mode`` high; shift; hold ``scan_clk`` low and lower ``scan_en``; each
controller then emits its programmed pulses; raise ``scan_en`` and shift
again; to leave test mode, lower ``test_mode`` with ``scan_en`` high and
both controllers at 0 pulses. The register domain is captured by one
``scan_clk`` pulse with ``scan_en`` low and both controllers at 0 pulses.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks timed
     - Case analysis
   * - func
     - ``constraints/func.sdc``
     - ``clk_tree``, ``clk_noc``, ``clk_reg``
     - ``test_mode`` 0, ``scan_en`` 0
   * - shift
     - ``constraints/shift.sdc``
     - ``scan_clk`` at every register
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - ``constraints/capture.sdc``
     - ``clk_tree`` and ``clk_noc`` at their periods, ``scan_clk`` on the register domain
     - ``test_mode`` 1, ``scan_en`` 0

Crossings between ``clk_tree``, ``clk_noc`` and ``clk_reg`` go through
synchronizers (Gray pointers, request and acknowledge, reset release) and are
bounded by the smaller of the two periods (909 ps between ``clk_tree`` and
``clk_noc``), with no hold check, in every mode.

Clock gating
~~~~~~~~~~~~

Storage that is written one entry at a time is clocked one entry at a time.
Every store slot of a down FIFO, every entry of the result queue and every
skid slot of a transmit port has a ``cru_clock_gate`` of its own (the kit's
latch-based gate, which takes its enable while the clock is low), and the
flip-flops behind it have no hold multiplexer. The enable is the entry's
one-hot write select together with the write, built from registers and
never from a port. The test enable of every such gate is ``scan_en``, so
shift clocks every flip-flop, and in capture the functional enable decides
as in a functional cycle. The controllers' pulse gates keep their test
enable tied low. None of the gated groups has a reset. A gated group that
had a synchronous reset would be enabled by its enable or its domain's
synchronized reset, so that a reset of that domain alone still clears it.

The groups were taken from the sign-off power report of release 1.0.1, per
instance and largest first, where an enable holds at least 16 flip-flops
idle in most cycles. The share of cycles enabled is that of the workload run
(``+test=workload``, link 3 as the parent), read from the activity of the
sign-off's power check on the release 1.1 layout.

.. list-table:: Gated groups
   :header-rows: 1

   * - Unit
     - Gates
     - Flip-flops each
     - Enable
     - Cycles enabled, workload
   * - Down FIFO store slot (``gen_link[i].u_rx.u_down_fifo``)
     - 52 per link
     - 66
     - ``slot_write``: write slot and store write
     - 1.46% a slot on link 3, whose FIFO writes its store in 75.8% of cycles; 0 on the other links
   * - Root FIFO store slot (``u_down.u_root_fifo``)
     - 3
     - 66
     - as above
     - 0 (the node is not the root)
   * - Result queue entry (``u_align.u_queue``)
     - 16
     - 73
     - ``entry_write``: write pointer and a stored word
     - 0 (the transmit port takes every word at once)
   * - Transmit skid slot (``gen_link[i].u_tx``)
     - 2 per link
     - 66
     - ``slot_write``: write slot and a pushed up word
     - 37.9% a slot on link 3; 0 on the other links

The other large groups of that report were left ungated because an enable
does not hold them: the receive error bits are written one bit at a time,
and the pin, read-data and head registers load in most cycles of the
workload.

A gate's flip-flops lie along its FIFO's bit columns, about 90 um end to
end, so the tree stage copies each gate, once for every cluster of at most
17 of its flip-flops within 40 um (half perimeter), and places the copy
(an ICGx5) in the middle of its cluster, where it takes the place of a
leaf buffer. The 343 gates of the RTL become 2,076 in the layout. The tree is balanced over gated and ungated sinks
together, to the limits of every domain (80 ps skew and 350 ps insertion
from the clock port, through the controller and the gate).

Resets
~~~~~~

Each domain has its own reset pin, caught asynchronously by
``cru_reset_sync`` in that domain, which asserts and releases the domain's
reset only at edges of its clock. Other flip-flops reset synchronously, and
only control state has a reset, because ASAP7's scan flip-flops have no reset
pin and a reset gate would sit between an input pin and its register. What
each reset clears is in the interface document.

The two-clock buffers keep working across a reset of one side. The writer
publishes only whole packets. A reset of the writing side drops its
unpublished words. A reset of the reading side discards what has been
published, and its freed pointer then steps up one Gray code at a time, while
the writer is held off. No pointer is cleared while the other side runs. A
side clears its pointers only while it is in reset and sees, through a
synchronizer, that the other side is in reset too, so both resets together
(at power-up) empty both buffers from any start state.

Each reset has a minimum length, and the two buffer-side resets a rule on how
they meet. The derivation is in Clocking, resets and the two-clock buffers,
section Resets.

.. list-table::
   :header-rows: 1

   * - Rule
     - Minimum
     - Set by
   * - ``rst_tree_n`` low
     - 11 ``clk_tree`` cycles; 5 when ``rst_noc_n`` stays high
     - the pointer clear of the ejection buffer at power-up, 10.2 ns, and the controller mux opening; alone, the outputs quiet before the pin rises
   * - ``rst_noc_n`` low
     - 12 ``clk_noc`` cycles; 5 when ``rst_tree_n`` stays high
     - the same, seen from the stream side; alone, the outputs quiet before the pin rises
   * - ``rst_reg_n`` low
     - 5 ``clk_reg`` cycles, while ``rst_tree_n`` is low at power-up, with ``clk_reg`` running for 5 cycles before ``rst_tree_n`` rises
     - ``reg_ack`` low before the pin rises, and the register handshake starting from its idle state
   * - ``rst_tree_n`` and ``rst_noc_n`` low at once
     - low together for at least 11 ``clk_tree`` cycles (10.2 ns)
     - both sides of each buffer must see the other in reset
   * - ``rst_tree_n`` and ``rst_noc_n`` not overlapping
     - the second falls at least 5.7 ns after the first rose
     - the first side's synchronized view of its reset must have cleared

A reset of one domain alone is low for at least five cycles of its own
clock, so that the domain's outputs are quiet before the pin rises. A register that a reset of one domain keeps holds
either its old or its new value wherever in the cycle the pin falls, because
the assertion too is registered in the domain before any register sees it.

Scan
~~~~

Scan uses mux-D flip-flops (SDFH, QN only) stitched by location after the
first placement, at most 400 per chain, each chain in one clock domain. The
reset synchronizers' and the controllers' flip-flops stay out of the chains.

Floorplan and power
-------------------

The die is a 1.6:1 tall rectangle at 53% utilization, cells and macros over
the core. Links 0 to 2 enter on the west edge and 3 to 5 on the east, with
each link's pins beside its buffer. The link buffers stand in a column on
each side (west in MY, east in R0) with their pins facing the centre, the
stream buffers lie side by side in the south, and the route tables, the
scheduler and the tree are in the centre. The register and test ports and
``clk_tree`` enter from the north. The grid has M1 rails and straps up to
M7, with the block's supply pins on the M7 straps, and is sized for 18.9 mV
of static drop (3% of the 0.63 V sign-off supply).

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
   * - 68 Gb/s
     - 64 bits per cycle at 1.0625 GHz
   * - 128-word link buffer
     - 120 ns of arrival skew at 941 ps a word
   * - 53-word down FIFO
     - 33 words of one packet, a 16-cycle credit loop and the sender's 4 cycles
   * - 16-cycle credit loop
     - 4 link-layer stages each way, the pin registers at both ends and the receiver's credit register
   * - 329 ps at a link pin
     - 941 ps less the link layer's 612 ps
   * - 32-cycle quiet time, 128-cycle retry
     - Twice the credit loop; more than the quiet time plus the loop

Size
----

``LEAVES`` was set at the first synthesis, as the leaf count that comes
nearest the planned 48,000 cells. That synthesis (see runs, First synthesis
and the leaf count) gave 108,766 cells at 4 leaves, 110,282 at 5 and 113,899
at 6, so ``LEAVES`` is 4. The block is more than twice the plan because the
whole-packet admission of the down path needs 53-word down FIFOs, which are
flip-flops: the six hold about 21,000 of the block's 33,000 flip-flops and
their read multiplexers most of the rest of the growth. The planned size
table was made for 16-word FIFOs.

.. list-table:: Synthesized size, ``LEAVES`` = 4, at the commit that rebalanced the combine node
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - about 127,000
   * - Flip-flops
     - about 33,300
   * - Cell area
     - about 21,100 um2
   * - Scan chains
     - 96, at most 400 flip-flops each

Verification
------------

The reference model (``model/cru_model.sv``) and the top-level testbench
(``tb/cru_tb.sv``) were written from this plan and the interface document.
The bench's runs and what each checks are listed in its README. The
alignment, credit and link restart protocol is model-checked in Murphi (see
PAITA-CRU protocol models). The clock controllers have a testbench of their
own (``tb/occ_tb.sv``). The project's own checks cover the four-state reset,
the SLVT share, the scan shift through every chain, the floorplan and scan
rules of the placed layout, the clock trees' insertion delay and skew in
every mode at the slow and fast corners, the spread of ``scan_en`` against
the capture window, and the down-path latency in tree cycles. Mutants of the
sign-off's draw that survive the bench are compared with the RTL formally
from reset (see the testbench's README, under Proofs of surviving mutants).

RTL freeze
----------

The RTL is frozen at the content it has had since commit 78dc11f: the files
under ``rtl/`` and ``macros/`` and the design description ``design.json``.
The freeze follows the first full pass (RTL to GDS, the whole sign-off
run and the project's own checks on the routed layout). No report or test of that pass called for an RTL change:

- The gate-level simulation of the routed netlist failed at power-up, one
  edge before the link outputs are defined. The bench judged them too early,
  and the bench was changed (see runs, First sign-off run on a routed layout).
- The static drop at the route tables was over 3%. The supply grid was
  changed.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.
