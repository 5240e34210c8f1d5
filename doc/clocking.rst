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
entry address and a lap bit). No pointer has a reset.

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
running through either reset, and in its own reset the writer hands
``published`` over again after every acknowledge, even unchanged. No
pointer is ever cleared, so neither side ever sees the other's pointer
jump. For example, a tree reset in the middle
of an injected packet discards the packets already published, while the
packet under way stays in the buffer and is published when its last word
arrives. The reader's status ``rd_flushing`` is high from its reset until
``freed`` has reached ``rd_head``. At power-up the pointers hold drawn
values, and the same flush brings them together. The repeated handover
matters there, because a start in which the handover looks finished to the
writer while the reader holds another pointer would otherwise never be
corrected.
A four-state simulation keeps these pointers unknown, so such a run draws
their start values instead.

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

Resets
------

Every domain's reset is asserted with its pin and released two edges of the
domain's clock after the pin rises. ``cru_reset_sync`` is built from two of
the kit's flip-flops with asynchronous set and clear, because in simulation
a behavioural asynchronous reset misses a pin that is low from time zero,
and the domain then runs its first edge out of reset. Every register with a
reset in the units described here takes its reset value at the first edge
with ``rst`` high, and the synchronizer always gives at least two, so a
reset of one domain alone needs no minimum length for these units. A short reset of the
tree side still reaches the injection port, because ``rd_flushing`` stays
high for at least three tree cycles, longer than a ``clk_noc`` period.

The minimum lengths come from power-up, when every register, the buffer
pointers and the handover registers included, holds a drawn value and the
pins are low together. The reading side of each buffer must stay in reset
until the handover has brought the writer's real ``published`` across,
because a drawn ``publish_hold`` captured after the reset would read as
published packets. The worst case for the injection buffer (reader
``clk_tree`` at 941 ps, writer ``clk_noc`` at 909 ps, crossings bounded by
909 ps) is:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (ns)
   * - Controller muxes open their functional branches, two falling edges
     - 1.88
   * - Writer's acknowledge synchronizer holds a true sample, two edges
     - 1.82
   * - A drawn toggle in flight is captured (bound and three reader edges)
     - 3.73
   * - The writer sees the acknowledge and hands over ``published`` (bound and three writer edges)
     - 3.64
   * - The reader captures it (bound and three reader edges)
     - 3.73
   * - ``rd_head`` takes it at the next reader edge
     - 0.94
   * - Total
     - 15.74

The ejection buffer, with the clocks the other way round, needs 15.68 ns.
The two release edges of the reset synchronizer are left out as margin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Set by
   * - ``rst_tree_n``
     - 17 ``clk_tree`` cycles (16.0 ns)
     - the injection buffer's handover at power-up
   * - ``rst_noc_n``
     - 18 ``clk_noc`` cycles (16.4 ns)
     - the ejection buffer's handover at power-up
   * - ``rst_reg_n``
     - 1 ``clk_reg`` cycle (10 ns)
     - the register side's request falls at the first edge of its reset and stays low for the two release edges, 20 ns, which the tree side's synchronizer sees within three tree cycles

At power-up ``rst_tree_n`` and ``rst_noc_n`` must be low together for
their minimum lengths, and ``rst_reg_n`` must be low while ``rst_tree_n``
is, so that the tree side's answer is cleared before the register side
samples it.

Quiet time after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The times below run from the pin's rising edge to the first transfer that
the port can serve. The measured figures are the worst seen by the stream
unit benches, which reset each domain alone in mid-packet and at every
cycle offset of a crossing.

.. list-table::
   :header-rows: 1

   * - Port
     - After
     - Bound
     - Measured
   * - ``axis_in``
     - ``rst_noc_n``
     - first transfer at the fourth ``clk_noc`` edge (two release edges, then ``tready``)
     - 4.9 ns
   * - ``axis_in``
     - ``rst_tree_n``
     - 2 + 128 + 1 ``clk_tree`` cycles of release and flush, then 3 ``clk_noc`` edges, 126 ns
     - 106 ns
   * - ``axis_in``
     - power-up
     - the flush can step through all 256 codes, 245 ns
     - not measured
   * - ``axis_out``
     - ``rst_noc_n``
     - ``tvalid`` at the sixth ``clk_noc`` edge if a packet is published (release, count, read, macro output register, output register)
     - 50 ns, mostly waiting for the next packet
   * - ejection writer
     - ``rst_tree_n``
     - first word taken at the third ``clk_tree`` edge, with ``wr_space`` valid throughout
     - 5.7 ns
