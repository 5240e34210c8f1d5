Clocking, resets and the two-clock buffers
==========================================

Each clock domain of the CRU starts at a glitch-free mux, and its reset is
released by a synchronizer in that domain. The tree and stream domains meet
only in the injection and ejection buffers, and the register domain only in
the register port's request and answer. The clocks, modes and scan rules are
in the plan, under Clocks, resets and test.

Clock controllers
-----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Functional input
     - Test input
     - Select
     - Test branch cleared by
   * - ``u_occ_tree`` (A)
     - ``clk_tree``
     - ``scan_clk`` gated by ``scan_en``, OR the capture pulses of ``clk_tree``
     - ``test_mode``
     - ``rst_tree_n``
   * - ``u_occ_noc`` (B)
     - ``clk_noc``
     - ``scan_clk`` gated by ``scan_en``, OR the capture pulses of ``clk_noc``
     - ``test_mode``
     - ``rst_noc_n``
   * - ``u_mux_reg``
     - ``clk_reg``
     - ``scan_clk``
     - ``test_mode``
     - ``rst_reg_n``

Every controller ends in ``cru_clock_mux``. Each of its two branches has an
enable that passes two flip-flops on the falling edge of that branch's own
clock, and a branch asks to open only when the other branch's enable is
low. The enables therefore change only while their clock is low, so the AND
gate of a branch never cuts a pulse, and the two branches are never open at
once. When ``test_mode`` rises, the functional branch closes after two
falling edges of the PLL clock and the test branch opens two falling edges
of the test clock later. Leaving test mode is the same in reverse.

The test branch's flip-flops are cleared asynchronously by the domain's raw
reset pin. A mux that powers up with its test branch open and no test clock
running would otherwise never close it (design review, finding S2). With
the test branch cleared, the functional branch opens on its own clock within
two falling edges, and the reset synchronizer keeps ``rst`` high for two
edges of the opened clock, so the domain always sees its reset.

In test mode the controller's test input is the OR of two clock gates
(``cru_clock_gate``). The shift gate passes ``scan_clk`` while ``scan_en`` is
high. The capture gate runs on the PLL clock and opens for exactly
``occ_*_pulses`` cycles, counted by a 3-bit register on the PLL clock that
is loaded when the synchronized ``scan_en`` falls. The count is held at zero
while ``test_mode`` is low or the synchronized ``scan_en`` is high, which
closes the capture gate through shift and needs no reset. Every pulse that
leaves a controller is a whole high phase of its source clock, so the 45%
width holds as long as the sources have it.

Controllers in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~

The controllers' testbench (``tb/occ_tb.sv``) runs the tester's sequence
below through power-up, shift, capture of every pulse count from 0 to 4 on
each controller, the register domain's capture and the return to
functional mode, also with ``scan_clk`` stopped. It counts the pulses at
each controller's output and requires every high and low phase to be at
least 45% of its clock's period, with no runt at a mode switch. It runs on
the RTL in ``make test`` and on the routed netlist of the whole block in
``make handoff`` (testbench README, under Clock controllers on the routed
netlist). On the routed netlist of commit ebe636f every pulse count came
out right five times on each controller, and every phase was 49.9% to
50.1% of its period. The same run with ``scan_en`` lowered while
``scan_clk`` is high failed with runt phases and wrong counts, as it must.
The runs are at zero delay, which cannot show a pulse narrowed by the cells.
``make check-pulse-width`` measures the narrowest high and low phase at each
controller's output, and at the flip-flops of its domain, in every mode at
the slow and at the fast corner, one session each. Both edges of a phase are
taken on the same side (early with early, late with late) with the 5%
derates, and no library minimum width is subtracted. It fails if an output
falls under 45% of its clock's period, and its fault case, with controller
B's test-clock OR made the kit's weakest NOR and loaded with 5 fF more, fails
at 43.9%. On the layout of release 1.1 (``make check-pulse-width`` at
commit 2d01f82) the narrowest phases were as below. Release 1.0.1 gave
every figure within 0.2% (runs/signoff_4ee94e3.rst).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Controller outputs
     - Domains' flip-flops
   * - func, SS
     - 49.2% A, 49.1% B
     - 48.0% ``clk_tree``, 48.7% ``clk_noc``
   * - capture, SS
     - 48.7% A, 48.7% B
     - 47.4% ``clk_tree``, 48.2% ``clk_noc``
   * - func and capture, FF
     - 49.5% at worst
     - 48.5% at worst
   * - shift, SS and FF
     - 49.8% at worst
     - 49.8% at worst

Every phase lost is a low phase, because the cells' falling delay is longer
than their rising delay. On the release 1.0 layout in capture at SS the
controller's mux output (AO21x2) took 8.4 ps of the low phase, the port
buffer 2.6 ps, the two inverting NOR stages of the OR and the mux's AND
cancelled to 0.7 ps, and each level of the tree took 1.4 to 3.1 ps. Without
the derates the losses move by 0.5 ps or less. A smaller mux output cell
(AO21x1) would win 3.3 ps and a larger port buffer 1.9 ps. Neither was
taken, since both outputs hold 45% by more than 3.6 points.

The 390.5 ps (42.9% of ``clk_noc``), 390.4 ps and 385.7 ps that the notes of
release 1.0 gave as the narrowest phases are the sign-off's pulse-width
slack, which is the phase less the flip-flop's minimum width in its library.
At ``u_occ_noc.u_mux.test_on`` the phase is 451.1 ps and the minimum 60.6 ps.
The timer's own pulse-width report opens a phase on its late edge and closes
it on the early one. Its common-path credit is the smaller of the rise and
fall spreads at the pin, so it keeps part of the derate on both edges and
reads narrower (45.7% at ``u_eject.axis_tdata[24]`` on the release 1.0
layout). Its figures are not the check's.

The clock-gating checks of the muxes' AND gates had at least 303.8 ps of
setup slack and 82.5 ps of hold slack at the slow corner and 370.4 ps and
36.2 ps at the fast corner, in every mode, in the closing sign-off run of
release 1.0 (commit d00a48a).

Functional clock gates
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 clocks the down-FIFO store slots, the result queue entries and
the transmit skid slots of the tree domain through clock gates of their own
(plan, Clock gating). A gate passes a clock edge when its enable was high
while the clock was low before it, and its test enable is ``scan_en``, so
in shift every gated flip-flop is clocked. In capture ``scan_en`` is low and
the enable decides, as in functional mode. The tree stage copies each of the
343 gates once for every cluster of at most 17 of its flip-flops within
40 um, so the layout has 2,076 of them, each beside its cluster and balanced with the
ungated sinks of the domain.

The gates' enables are timed like any other path, against the gate's clock
pin, which the edge reaches earlier than the gate's flip-flops. The shift
mode's constant is on the scan flip-flops' SE pins, not on ``scan_en``, so
the gates' test enables see the timed ``scan_en`` and every gated
flip-flop has a rising clock edge in every mode. On the layout of release
1.1, in the sign-off's timing sessions (commit 2d01f82, one mode and corner a
session):

.. list-table::
   :header-rows: 1

   * - Check
     - SS (ps)
     - FF (ps)
     - Worst path
   * - Enable setup, func and capture
     - +191.5
     - +539.2
     - ``gen_link[2].u_rx.state[0]`` to a copy of store slot 4's gate
   * - Enable hold, every mode
     - +151.5
     - +70.3
     - ``write_ring[11]`` of link 0 to a copy of store slot 12's gate (SS); ``gen_link[4].u_tx.skid_write`` to a copy of skid slot 0's gate (FF)
   * - Test enable setup, shift
     - +4,539.5
     - +5,243.6
     - ``scan_en`` to a copy of store slot 44's gate on link 1

``make check-pulse-width`` measures the narrowest phase at the gated
flip-flops as a group of their own. On the same layout it was 48.0% in
func and 47.5% in capture at SS, 48.7% and 48.5% at FF, and 49.8% in shift,
each time a low phase. ``make check-clock-tree`` reports the gated and
ungated sinks apart: in func at SS the gated ones lie between 236.6 and
257.5 ps and the ungated ones between 237.1 and 253.6 ps, and the domain's
worst insertion is 296.9 ps in shift, its worst skew 20.9 ps. ``make check-scan-enable`` names every
gate's test-enable pin as an endpoint, and ``scan_en`` reaches the last of
them 1,327.7 ps after its pin at SS.

Tester protocol
~~~~~~~~~~~~~~~

The tester keeps the reset pins high throughout test mode, because a low pin
clears the test branch and stops the domain's clock. The reset
synchronizers are bypassed in test mode, so scan owns every register.

1. With ``scan_clk`` low and both controllers at 0 pulses, raise ``scan_en``
   and then ``test_mode``. The first ``scan_clk`` pulses after that open the
   test branches and do not reach the domains. Controllers A and B use two,
   and the register domain up to four, because its functional branch closes
   on the 10 ns ``clk_reg``. The tester gives four such pulses before it shifts.
2. Shift. ``scan_en`` changes only while ``scan_clk`` is low.
3. For capture, hold ``scan_clk`` low, set ``occ_tree_pulses`` and
   ``occ_noc_pulses`` (2 for a launch and capture pair, 0 for a domain that
   is not under test), and lower ``scan_en``. The first pulse comes at the
   fourth or fifth PLL edge after ``scan_en`` falls and the last by the
   eighth, so ``scan_en`` stays low for at least 10 ns. The register domain
   is captured instead by one ``scan_clk`` pulse with both controllers at 0
   pulses.
4. Raise ``scan_en`` and shift out.
5. To leave test mode, set both controllers to 0 pulses, lower ``test_mode``
   with ``scan_en`` high and give at least two more ``scan_clk`` pulses,
   which still reach the domains. The functional branches open two PLL
   falling edges later. Then lower ``scan_en`` and reset every domain.

Two-clock buffers
-----------------

The injection and ejection buffers are both ``cru_cdc_fifo``: one
``fakeregfile_128x64`` with its write port on the writing side's clock and
its read port on the reading side's clock, and four pointers of 8 bits (an
entry address and a lap bit). The pointers are cleared only while both sides
are in reset, as described under Resets of both sides below.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Side
     - Meaning
   * - ``wr_next``
     - writer
     - next entry to reserve (a header's entry is reserved when it arrives and written last)
   * - ``published``
     - writer
     - end of the last whole packet written, header included
   * - ``rd_head``
     - reader
     - oldest entry not yet read out (ejection) or popped (injection)
   * - ``freed``
     - reader
     - entries up to here may be written again

Publishing. The writer reserves an entry for the header, writes the data
words behind it as they come and writes the header last, with its final
length and error flag. In the cycle after that write it moves ``published``
to the end of the packet. A publish moves the pointer by up to 33, which a
Gray code can't carry, so the value crosses as ``publish_hold``, a register
that is loaded only when the previous handover has been acknowledged and is
then held, with a toggle (``publish_toggle``) that the reader synchronizes.
When the reader sees the toggle change it copies ``publish_hold`` into
``publish_seen`` and toggles its acknowledge back. A round trip takes at
most 7.4 ns, and the packets published meanwhile go over together at the
next handover. The reader only ever sees values that ``published`` really
had, which are packet boundaries, so the injection source counts only whole
packets and the ejection side starts only packets that it can finish.

Freeing. ``freed`` follows ``rd_head`` one entry per reader cycle, and its
Gray copy ``freed_gray`` is registered from it one cycle later, so the copy
that crosses to the writer changes by exactly one bit per step even when
``rd_head`` jumps by a whole packet. The writer's space is 128 less the
distance from the synchronized ``freed`` to ``wr_next``, so it counts only
entries that the reader has given back. A distance above 128, which only a
reset can leave behind, counts as a full buffer.

Resets of one side. A writer reset sets ``wr_next`` to ``published``, which
drops the unpublished words, and the reader goes on with everything already
published. A reader reset moves ``rd_head`` to ``publish_seen`` at every
edge of the reset, which discards every packet published so far, and
``freed`` then steps up to it one Gray code at a time. The handover keeps
running through either reset. No pointer is cleared, so the side that is
not in reset never sees the other's pointer jump. For example, a tree reset
in the middle of an injected packet discards the packets already published,
while the packet under way stays in the buffer and is published when its
last word arrives. The reader's status ``rd_flushing`` is high from its
reset until ``freed`` has reached ``rd_head``.

Resets of both sides. Each side copies its own reset into a register
(``wr_in_reset``, ``rd_in_reset``), and the other side synchronizes that
register (``u_wr_reset_sync`` in the reader, ``u_rd_reset_sync`` in the
writer). A side clears its pointers and its half of the handover at every
edge at which it is in reset and sees the other side in reset too. The
writer clears ``wr_next``, ``published``, ``publish_hold`` and
``publish_toggle``, and the reader clears ``rd_head``, ``rd_count``,
``freed``, ``freed_gray``, ``publish_seen`` and ``publish_ack``. The
synchronizer copies are not cleared, because they take the other side's
zeros within three edges. A reset of one side alone therefore clears
nothing, and when the two resets overlap, both sides meet at zero. This is
also what makes every pointer known after power-up, when all of them start
unknown or at drawn values.

When one reset ends while the other side is still clearing, the released
side starts from zero, and the other side holds its registers at zero until
it sees the release two or three of its own edges later. Nothing that the
released side reads changes meanwhile. For example, if the tree side of the
ejection buffer is released first, the down path can write and publish a
packet while the stream side is still clearing with ``publish_ack`` held
at zero. When its clear ends, the stream side sees the toggle and takes the
new published pointer, and if ``rst_noc_n`` is still low it then discards
the packet, as any stream reset does.

The hazard is a side that clears while the other side does not, because
the other side's copy of the cleared pointer then jumps. That happens only
if the resets overlap too briefly or one starts too soon after the other
ends, and the rules under Resets exclude both.

Injection. ``axis_in_tready`` is a register. It is high when the buffer has
at least three free entries (the word in the pin register, the word taken at
this edge and the word that the new ``tready`` admits), the stream domain is
out of reset, and the synchronized ``rd_flushing`` of the tree side is low.
A packet is closed at ``tlast`` or at its 33rd word, and the words after a
33rd word up to ``tlast`` are dropped.

Ejection. The stream side reads ahead into a three-word skid buffer behind
the output registers. A read is issued only when the skid buffer can take
it and every word still in the two-cycle read pipeline, even if ``tready``
stays low. Three words cover the loop from a read to the output register
and back, so the stream runs at one word per cycle while ``tready`` is high.
``axis_out_tready`` goes straight from its pin to the load enable of the
output registers. The stream side finds each ``tlast`` from the header's
length, which the tree side set to the words that it wrote.

Crossings
~~~~~~~~~

Every register that another clock reads is listed below, with the same
names in ``u_eject.u_fifo``, where the writer is the tree side. Each is
bounded by 909 ps, the shorter of the two periods, so the bits of one value
arrive within one period of each other.

.. list-table::
   :header-rows: 1

   * - Source register
     - Read on
     - Scheme
   * - ``u_inject.u_fifo.publish_toggle``
     - ``u_toggle_sync``
     - two-flop synchronizer
   * - ``u_inject.u_fifo.publish_hold``
     - ``publish_seen``
     - held value, loaded when ``u_toggle_sync`` shows a new toggle
   * - ``u_inject.u_fifo.publish_ack``
     - ``u_ack_sync``
     - two-flop synchronizer
   * - ``u_inject.u_fifo.freed_gray``
     - ``u_freed_sync``
     - Gray code, one bit per step
   * - ``u_inject.u_fifo.rd_flushing``
     - ``u_inject.u_busy_sync``
     - two-flop synchronizer
   * - ``u_inject.u_fifo.wr_in_reset``
     - ``u_inject.u_fifo.u_wr_reset_sync``
     - two-flop synchronizer
   * - ``u_inject.u_fifo.rd_in_reset``
     - ``u_inject.u_fifo.u_rd_reset_sync``
     - two-flop synchronizer
   * - ``u_reg_port.request``
     - ``u_reg_port.u_request_sync``
     - two-flop synchronizer
   * - ``u_reg_port.held_write``, ``held_addr``, ``held_wdata``
     - ``u_reg_port.access_*``
     - held value, loaded when ``u_request_sync`` shows the request
   * - ``u_reg_port.answer``
     - ``u_reg_port.u_answer_sync``
     - two-flop synchronizer
   * - ``u_reg_port.answer_data``
     - ``u_reg_port.reg_rdata``
     - held value, loaded when ``u_answer_sync`` shows the answer
   * - ``u_inject.u_fifo.u_ram``, ``u_eject.u_fifo.u_ram``
     - the macro's read port
     - entries are read only after they are published
   * - ``scan_en``
     - ``u_occ_*.u_scan_en_sync``
     - two-flop synchronizer
   * - ``u_*.u_mux.test_on``, ``u_*.u_mux.func_on``
     - the other branch's ``*_capture``
     - two-flop synchronizer on the falling edge
   * - ``rst_tree_n``, ``rst_noc_n``, ``rst_reg_n``
     - ``u_rst_*.u_first``, ``u_rst_*.u_second``
     - reset synchronizer
   * - ``rst_tree_n``, ``rst_noc_n``, ``rst_reg_n``
     - ``u_*.u_mux.test_capture``, ``u_*.u_mux.test_on``
     - asynchronous clear of the test branch, released while the test clock is stopped or the branch stays closed
   * - ``test_mode``, ``occ_*_pulses``
     - the mux selects and the capture count
     - held steady by the tester while they are used

Capture mode
~~~~~~~~~~~~

Capture is timed to the functional targets. ``clk_tree`` has 941 ps and
``clk_noc`` 909 ps, each with 30 ps of setup and 8 ps of hold uncertainty,
and the ports keep the functional budgets. ``clk_reg`` joins ``scan_clk`` at
10 ns, because the register domain is captured by one ``scan_clk`` pulse.
The capture constraints hold ``test_mode`` high and ``scan_en`` low, so
each domain is timed from the launch pulse to the capture pulse of its own
controller. Every other relation in the mode is listed below.

.. list-table::
   :header-rows: 1

   * - Crossing or exception
     - Capture mode
     - Reason
   * - ``clk_tree`` to ``clk_noc`` and back, the two-clock buffers
     - bounded, 909 ps, no hold check
     - every path ends in a synchronizer or a held value. The tester pulses one PLL domain for a launch and capture pair and gives the other 0 pulses, so no pulse pair spans the crossing. Where both domains pulse at once, the synchronizers' first stages and the held-value registers of the crossings table must be masked, because their captured value is not defined
   * - ``clk_tree`` to the register domain and back
     - bounded, 941 ps, no hold check
     - the register port's request and answer are synchronized and their data are held values. The register domain is captured by a ``scan_clk`` pulse with both controllers at 0 pulses, so the tree domain does not pulse in that window
   * - ``rst_tree_n``, ``rst_noc_n``, ``rst_reg_n``
     - bounded by the domain's period, no hold check
     - the tester holds every reset pin high through test mode, because a low pin clears the test branch and stops the domain's clock
   * - ``occ_tree_pulses``, ``occ_noc_pulses``
     - bounded by the controller's period, no hold check
     - set with ``scan_clk`` low and ``scan_en`` high and held through capture. The count is loaded only after the synchronized ``scan_en`` has fallen
   * - ``scan_en``, case analysis 0
     - untimed in this mode
     - it falls with every clock stopped, and the first capture pulse comes at the fourth PLL edge after that at the earliest. On the routed layout of release 1.1 it reaches the 35,343 scan enable pins (the scan flip-flops', the controllers' and the 2,076 functional clock gates') between 154.0 and 1,327.7 ps after the pin at the slow corner, inside the window of 2,647 ps (three ``clk_noc`` periods less the setup uncertainty and 50 ps for the pin's setup), as ``make check-scan-enable`` reports
   * - ``test_mode``, case analysis 1
     - untimed in this mode
     - static in test mode. It changes only in the tester's order, and the glitch-free muxes pass the change on their own falling-edge synchronizers
   * - ``scan_in*``, case analysis 0
     - untimed in this mode
     - with ``scan_en`` low no scan input reaches a register
   * - ``scan_out*``
     - bounded, 4 ns, no hold check
     - not sampled outside shift
   * - Functional branch enable of each glitch-free mux, case analysis
     - held closed
     - a register that case analysis cannot see through. It is low from two falling edges after ``test_mode`` rises until ``test_mode`` falls
   * - Shift gate outputs of controllers A and B, case analysis 0
     - held shut
     - ``scan_en`` is low, so both gates stay shut, also while ``scan_clk`` pulses for the register domain's capture

No multicycle path is set in any mode, and no exception of capture mode
lies between two registers of one clock, so a launch and capture pair of
one controller is always timed at its full rate.

The closing sign-off run (commit d00a48a) gave these worst slacks in
capture mode, by clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Setup, FF (ps)
     - Hold, FF (ps)
   * - ``clk_tree``
     - 33.8
     - 30.6
     - 166.2
     - 8.9
   * - ``clk_noc``
     - 146.3
     - 40.0
     - 301.7
     - 8.6
   * - ``scan_clk`` (with ``clk_reg``)
     - 5,407.2
     - 52.4
     - 5,703.7
     - 16.3
   * - Clock gating
     - 303.8
     - 82.5
     - 370.4
     - 36.2
   * - Bounded paths (``set_max_delay``)
     - 328.0
     - no check
     - 656.4
     - no check

The functional mode's worst setup slack is 47.6 ps (``clk_tree``, SS), so
capture is the tighter mode by 13.8 ps. Its worst path is the link input
``link3_rx_vc`` into its pin register under the 612 ps budget, which in
capture counts from the mean arrival of ``clk_tree`` through controller A's
test branch.

Resets
------

``cru_reset_sync`` catches its pin in two of the kit's flip-flops with
asynchronous set and clear, so that any pulse of the pin is caught, and a pin
that is low from time zero too (a behavioural asynchronous reset misses
that in simulation). Two plain flip-flops follow them, so that the domain's
``rst`` rises and falls only at an edge of its clock: the registers see the
reset from the third edge after the pin falls until the fourth edge after it
rises, or one edge later when the pin changes within a setup time of an
edge, where the first plain stage resolves it. At power-up the two plain stages start unknown, so a domain can run
its first two edges from its power-up state before the reset reaches it. The
partners ignore its outputs until the sixth edge (interface, Resets), and the
reset then clears the domain as at any other time. Every register resets synchronously, so a reset that rose
between edges would reach some flip-flops of a register before an edge and
the others after it. A register that the reset keeps, such as the published
pointer of a two-clock buffer or the register port's held access, would then
take a mix of its old and new bits, and the far side would see it. Every register with a
reset in the units described here takes its reset value at the first edge
with ``rst`` high, and the synchronizer always gives at least two, so
these units need no more than the five cycles that a reset of one domain
alone takes to quiet the outputs. The outputs are quiet from the fourth edge
after the pin falls, one stage behind the logic, or from the fifth when the
pin falls within a setup time of the first edge; a pin that stays low for
five cycles of its clock rises after that edge, so no port offers or takes a
transfer once the pin has risen while the logic behind it is in reset. A short reset of the
tree side still reaches the injection port, because ``rd_flushing`` stays
high for at least three tree cycles, longer than a ``clk_noc`` period.

The minimum lengths come from the clear of the two-clock buffers. Both
sides must clear, and each must hold the other's zeros in its synchronizer
copies before its own clear ends. The slowest chain is the freed pointer of
the ejection buffer at power-up, when every register starts unknown. The
tree side's last reset edge comes at least three periods after its pin rises,
and ``wr_space`` is registered from ``freed_seen`` at that edge, so
``freed_seen`` must hold the stream side's cleared ``freed_gray`` two periods
after ``rst_tree_n`` rises, which leaves one period of margin. With the crossings bounded by 909 ps, and a
synchronizer output valid two of its own edges after the arrival, the chain
is:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (ns)
   * - Controller muxes open their functional branches (two falling edges), the assertion passes two registers, and ``wr_in_reset`` is set at the next tree edge
     - 4.71
   * - The stream side's ``u_wr_reset_sync`` shows it (bound and two stream edges)
     - 2.73
   * - The stream side clears ``freed_gray`` at its next edge
     - 0.91
   * - The tree side's ``freed_seen`` takes the zero (bound and three tree edges)
     - 3.73
   * - Less the two periods after the pin rises
     - -1.88
   * - Total
     - 10.19

The injection buffer, with the clocks the other way round, needs 10.10 ns.
The handover is shorter in both buffers (8.3 ns), because the reader only
needs the cleared ``publish_toggle`` in ``u_toggle_sync`` by its own last
reset edge.

Two rules follow for ``rst_tree_n`` and ``rst_noc_n``. First, whenever
both pins are low at the same time, they must stay low together for at
least 10.2 ns, counted at power-up from the time both clocks run at their
pins. Second, when the two resets do not overlap, one pin must not fall
until 5.7 ns after the other has risen. That is how long a side keeps
seeing the other side in reset after its pin rises, less the two edges
before the second reset reaches its own registers: four release edges and
the edge of the reset register on one side, then the bound and two edges of
the synchronizer on the other. That is 4.71 + 0.91 + 1.82 - 1.82 = 5.61 ns
for a tree reset seen by the stream side, and 5.45 ns the other way. A reset that
starts within that time clears one side alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Set by
   * - ``rst_tree_n``
     - 11 ``clk_tree`` cycles (10.4 ns); 5 (4.7 ns) when ``rst_noc_n`` stays high
     - the clear of both buffers, with ``rst_noc_n`` low for the same 10.2 ns; alone, the outputs quiet before the pin rises
   * - ``rst_noc_n``
     - 12 ``clk_noc`` cycles (10.9 ns); 5 (4.5 ns) when ``rst_tree_n`` stays high
     - the clear of both buffers, with ``rst_tree_n`` low for the same 10.2 ns; alone, the outputs quiet before the pin rises
   * - ``rst_reg_n``
     - 5 ``clk_reg`` cycles (50 ns)
     - ``reg_ack`` low before the pin rises; the register side's request falls at the first edge of its reset and stays low to the last one, which the tree side's synchronizer sees within three tree cycles

At power-up ``rst_tree_n`` and ``rst_noc_n`` must be low together for
their minimum lengths, and ``rst_reg_n`` must be low while ``rst_tree_n``
is, so that the tree side's answer is cleared before the register side
samples it. ``clk_reg`` must also have run for 5 cycles before
``rst_tree_n`` rises: its mux opens within two falling edges and the
register side's request, which powers up at random, is first cleared at the
third edge after that. The tree side serves a request from 68 tree cycles
(64 ns) after its pin rises, four release edges and 64 cycles of hold-off,
so a register clock that starts late could hand it a random access.

The stream unit benches hold the pins at these limits. Both resets are low
together for exactly 10.2 ns from a start with every buffer register
unknown (four-state simulator only), from drawn start values, and in
mid-traffic at each of 12 edges after a change of a crossing register, and
in the same sweep one pin falls exactly 5.6 ns after the other rose, which
is 0.01 ns inside the present rule. The
benches also check that every pointer and handover register reads zero
after each edge of a clear. In simulation a crossing has no wire delay, so
the limits keep the two 909 ps bounds as margin there. Runs of the same
benches with shorter limits failed: in mid-traffic with an overlap of 1 ns
or a gap of 4 ns, and from an unknown start with an overlap of 8 ns, where
the ejection buffer's ``wr_space`` stayed unknown.

Quiet time after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The times below run from the pin's rising edge to the first transfer that
the port can serve, with the partner ready to offer or take a word. They are
bounds derived from the RTL of the reset synchronizer, the ports and the
two-clock buffers, counting the four release edges of the synchronizer;
they are not measured in simulation.

.. list-table::
   :header-rows: 1

   * - Port
     - After
     - Bound
   * - ``axis_in``
     - ``rst_noc_n``
     - first transfer at the sixth ``clk_noc`` edge (four release edges, then ``tready``)
   * - ``axis_in``
     - ``rst_tree_n``
     - 4 + 128 + 1 ``clk_tree`` cycles of release and flush, then 3 ``clk_noc`` edges, 128 ns
   * - ``axis_in``
     - both resets
     - 4 + 1 ``clk_tree`` cycles of release and an empty flush, then the bound and 3 ``clk_noc`` edges, 8.4 ns
   * - ``axis_out``
     - ``rst_noc_n``
     - ``tvalid`` at the eighth ``clk_noc`` edge if a packet is published (release, count, read, macro output register, output register)
   * - ``axis_out``
     - both resets
     - as after ``rst_noc_n``, once the tree side has written and published a packet
   * - ejection writer
     - ``rst_tree_n``
     - first word taken at the fifth ``clk_tree`` edge, with ``wr_space`` valid throughout
