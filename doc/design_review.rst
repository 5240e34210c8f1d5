PAITA-CRU design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was worked through on a concrete case, and the plan carries the fix.
No requirement was eased. The last column names the testbench run
(``+test=NAME``), model or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Classes 10 and 20 rooted at P with contributors link 0 and link 3. The node below link 0 sends class 20 first and the node below link 3 sends class 10 first, so P's two heads hold different classes for good.
     - serious
     - Route rule 1 (equal contributor sets on a shared up link). ``STATUS`` reports long head waits and ``FLUSH`` recovers a violation.
     - Protocol model ``align_classes_r1``; ``flush``
   * - R2
     - Eight down credits and one link-layer stage each way give an 8-cycle loop; every further stage costs 2 cycles, so a longer link layer cuts the down rate.
     - serious
     - The credit loop ends at this chip's link layer, which may add 4 stages each way (16-cycle loop), and the down channel has enough credits for it.
     - ``workload`` with 4 stages modelled, ``bench_down_mbps``
   * - R3
     - On a four-node ring, class 10's down tree runs X0 to X3 and class 20's X2 to X1, both along +x. Each 33-word packet holds a transmit port the other needs.
     - serious
     - Route rule 2 (no cycle of link channels among down trees in flight). A down packet is admitted only with every destination's room in hand.
     - Protocol model ``align_ring_r2``; ``down_block``
   * - R4
     - A machine-wide class whose root has six child links and the local cores has 7 sources, so with 6 leaves it runs at half rate.
     - serious
     - No sixth node. Route rule 3 keeps full-rate classes to six sources; the 7-source case is specified as two passes.
     - ``two_pass``
   * - R5
     - One end of a link resets alone. An idle partner returns no credits, so the reset end never sends; a busy partner overruns it; a cut packet's tail reads as the next packet.
     - serious
     - Link restart with request and reply markers, words and credits ignored until the exchange, partial packets closed with the error bit, credits returned afterwards.
     - Protocol model ``link_window``; ``restart``
   * - R6
     - A tree reset during ejection drops ``tvalid`` before ``tready``; a noc reset mid-issue makes the next header read as a data word; a pointer reset jumps several Gray bits at once.
     - serious
     - Whole-packet publishing, the far side finishes what it can see, no pointer ever cleared, ``axis_in_tready`` low while the tree side is in reset or flushing.
     - ``resets``, ``reset_min``
   * - R7
     - A route write in the cycle a down header needs the single-port table makes the word 7 cycles late; giving lookups priority lets back-to-back barriers starve the write.
     - serious
     - Two copies written in consecutive cycles. The scheduler waits in both, and the down path reads the scheduler's copy while its own is written.
     - ``routes``
   * - R8
     - The tester stops ``scan_clk`` before capture, so a synchronized mux never releases its scan side and the capture pulses are lost.
     - serious
     - The mux switches on ``test_mode`` only; in test mode the clock is the OR of the gated ``scan_clk`` and the pulse gate, with the tester protocol stated.
     - Controller testbench
   * - R9
     - A lost contribution stalls the buffers for good; a timeout would also fire on a contributor that is only late.
     - serious
     - Wait without limit, report long waits, recover by ``FLUSH``. A malformed packet is still consumed with the error flag.
     - ``flush``
   * - R10
     - A plain mux on ``test_mode`` for the register clock can give a runt pulse and a false request.
     - minor
     - The same glitch-free mux as the controllers.
     - Controller testbench
   * - R11
     - A 941 ps bound on a ``clk_noc`` pointer lets two bits arrive more than one 909 ps period apart.
     - minor
     - Every crossing is bounded by the smaller of its two periods.
     - Sign-off ``sdc`` and ``constrained`` checks
   * - R12
     - 3% of 0.70 V is 21 mV, but the sign-off supply is 0.63 V.
     - minor
     - The grid is sized for 18.9 mV.
     - Sign-off ``ir``
   * - R13
     - A synchronous reset on the pin registers puts a gate between each pin and its register.
     - minor
     - Only control state has a reset; pin registers have none.
     - Sign-off port timing, the four-state reset check
   * - S1
     - On a 2x2 square, classes A (root X) and B (root W) both reach children Y and Z. At Y, A owns the ejection stream and B waits; at Z the reverse. The waiting words fill the FIFOs, so neither root gets credit to finish.
     - serious
     - Whole-packet admission at every sender and destination; the down FIFO grows from 16 to 53 words (one packet, the credit loop and the transmitter's own four cycles) to keep full rate.
     - Protocol model ``align_square_word``; ``down_block``, ``workload``
   * - S2
     - A clock mux powers up with its test-side select flop at 1. Its clock is stopped, so it never clears and the functional clock never starts.
     - serious
     - The test-side select flops are cleared asynchronously by the domain's reset pin; resets are bypassed in test mode.
     - Controller testbench, gate-level runs from random and all-ones states
   * - S3
     - A packet cut by a restart after its result header has left gives a wrong sum with no error anywhere.
     - serious
     - An error bit per word on the links and in the buffers; the ejection buffer sets the header's error flag before publishing.
     - ``restart``
   * - S4
     - Cores at two leaves inject classes 1 and 2 in opposite orders; the parent's heads never match though every rule holds.
     - serious
     - Route rule 4: cores inject classes in flight at once in one machine-wide order. ``FLUSH`` recovers a violation.
     - Protocol model ``align_order_r4``; ``flush``
   * - S5
     - Restart markers can't tell a request from a reply, so the exchange either loops or hangs when one request is lost.
     - serious
     - Request and reply markers by ``_vc``; every request answered, no reply answered, an unanswered request repeated every 128 cycles.
     - Protocol model ``link_window``; ``restart``
   * - S6
     - A port is reset again while its partner is quiet, or the partner's quiet time stretches past the 128-cycle retry while it waits for buffer space. The reply to the older request crosses the newer request, and the port, in Down, takes it and mixes the credits of two incarnations of its partner.
     - serious
     - A port in Down ignores a reply less than 16 cycles after its last request left its pins. Found by the protocol model.
     - Protocol models ``link_spec_reset`` and ``link_spec_retry`` (counterexamples), ``link_window``; link unit bench
   * - S7
     - Back-to-back 33-word down packets with 49 credits and a 16-cycle loop leave 2 empty cycles in 35, because a header is admitted 4 cycles before a returned credit can reach the pins (64,166 Mb/s).
     - serious
     - 53 down credits and FIFO words. Found by the workload run.
     - ``workload``, ``bench_down_mbps``

Hand-off review
---------------

Release 1.0 was read again as a team taking the block over for integration
would read it. The findings are below, each with the change on main and the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The top reads ``cru_shift.sdc`` into a timer that passes no rising edge through a clock gate held open. ``scan_en`` at 1 on its port holds both shift gates open, so the tree and stream flip-flops get no rising ``scan_clk`` and shift hold between the domains goes untimed without an error.
     - serious
     - Shift holds the scan flip-flops' SE pins at 1 and leaves the port to be timed. The flow and the clock-tree check no longer free ``scan_en``.
     - Hand-off read-back's unclocked count in every mode and corner, and its fault case with both shift gates shut
   * - H2
     - The flow's sessions read the three modes together, so capture's ``scan_clk`` budgets were placed from a register chosen with shift's ``scan_clk`` in view and repaired against constraints that no sign-off session reads.
     - moderate
     - Each mode's file is read while the other modes' clock ports are held low, so it chooses its reference registers from its own clocks.
     - Hand-off read-back against the final stage in all three modes at both corners
   * - H3
     - The controllers' pulse width was shown only at zero delay, and the notes quoted the sign-off's pulse-width slack as if it were the phase.
     - moderate
     - An own check of the narrowest phase at each controller's output in every mode and corner, with the derates.
     - ``make check-pulse-width`` and its fault case
   * - H4
     - The typical-only macros were derated by 10% at both corners, while the kit's flip-flops are about 1.5 times slower at SS and 0.7 times at FF than at typical.
     - moderate
     - The macros' clock-to-output, setup and hold scale per corner as the kit's flip-flops do, never by less than 10%.
     - Sign-off slack at both corners; ``make report-macro-slack`` (one mode and corner a session) and its fault case, quoted in the integration notes
   * - H5
     - The hand-off clock table gave a mean 5 to 6 ps ahead of the budgets' reference registers and a latest arrival taken at a macro pin, so a top balanced to it would be off.
     - moderate
     - The table is measured with the port drive of the mode constraints, over the flip-flops below each controller's mux, and its mean is checked against the budgets' helper.
     - ``make handoff`` (clock table), ``make handoff-trial``
   * - H6
     - The records lagged the layout: the README's weaknesses left out the pulse width, the floorplan notes gave the die area 1 um2 high, ``make signoff`` did not apply the release bars, and the README did not say how to rebuild the signed-off release while the next one was open.
     - minor
     - The README lists every open item and names the signed-off release, its commit and how to rebuild it; the floorplan notes give 45,458.7 um2; ``make signoff`` adds ``--release`` when ``signoff/pending`` is empty, except in a run that renews the record, which the sign-off command refuses to combine with it.
     - The whole ``make signoff`` on a clean clone (runs/)
   * - H7
     - The record run's layout (commit 9d86f87) met every target but gave up margin against release 1.0: functional setup at SS +40.5 ps (+47.6), capture setup at SS +30.0 (+33.8), capture hold at FF +5.1 (+8.6) and functional hold at FF +7.7 (+8.9), the hold on the register port input ``reg_wdata[22]``.
     - moderate
     - The ECO stage repairs setup to a 40 ps margin and the register domain's hold to 10 ps more than the rest. Capture setup at SS on the link inputs stays under release 1.0 (+30.2 ps) and is listed in the README.
     - ECO trials on the 9d86f87 layout (runs/eco_hold_margin_9d86f87.rst); the release run of 1.0.1 (runs/signoff_4ee94e3.rst)

Release 1.1 review
------------------

The clock gating of release 1.1 (plan, Release 1.1) was reviewed from the
requirements and the plan alone, with cases worked against the kit's
Liberty at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gated status counter reads 3 when ``rst_tree_n`` is asserted alone. No enable comes during the reset, so the clear is never clocked and the register port still reads 3 afterwards, or X after power-up.
     - serious
     - A gated group with a synchronous reset is enabled by its enable or its domain's synchronized reset. The gated groups of this release (store slots, queue entries and skid slots) have no reset and keep the plain enable.
     - ``resets``, ``reset_min`` and ``restart`` on the RTL and the netlists; the four-state reset check on the RTL and the routed netlist
   * - G2
     - The plan gave the down FIFO both 16 and 53 words. With 16 only 5,940 flip-flops are gated, about 11 mW is saved and the block ends near 137 mW.
     - serious
     - The plan states 53 words with its reason (whole-packet admission). 16 words deadlock, so they were not taken.
     - Sign-off power and ``bench_down_mbps``
   * - G3
     - ``scan_en`` may change up to 4 ns after a ``scan_clk`` edge, inside the high phase. An AND gate there would cut the last shift pulse to 40%.
     - minor
     - The controllers' shift gates stay latch-based clock gates, which take a new enable only in the low phase.
     - Clock-gating checks on the shift gates in the shift sessions, ``make check-pulse-width``, the controllers' testbench
   * - G4
     - A bare ICGx1 driving a 66-flip-flop slot at SS gives 275 ps of delay, a 568 ps slew and a high phase 61 ps narrower than its input, with insertion near 540 ps.
     - serious
     - A slot's flip-flops lie along its FIFO's bit columns, so the tree stage copies each gate and gives every copy one cluster of at most 17 of its flip-flops within 40 um (half perimeter), in place of a leaf buffer. The tree balances gated and ungated sinks together.
     - ``make check-clock-tree`` (gated and ungated sinks apart), ``make check-pulse-width`` at gated sinks, sign-off electrical and slack
   * - G5
     - If every gate's test enable were ``scan_en``, the capture pulse gate would OR the PLL clock into ``scan_clk`` through shift.
     - minor
     - Only the functional gates take ``scan_en``. The pulse gates keep their test enable tied low.
     - Controllers' testbench on the RTL and the routed netlist, scan shift simulation
   * - G6
     - About 2,500 um2 of hold muxes go, so the outline shrinks and the link pins move.
     - minor
     - The outline is derived again at 53% and 1.6:1, and the integration notes list the new outline and every moved pin.
     - Floorplan check, hand-off views and the trial top

Release 1.1 repairs
-------------------

Three defects of release 1.1 were found after its sign-off, each with a
failing case at the ports, and mended at their cause. The mends change the
plan's down path, two passes and resets, so the changed plan and RTL were
reviewed again from the requirements and the plan, with cases worked cycle
by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At a root with ``ROUTE[9]`` from links 2 and 4, link 2 sends 127 words of class 9 and a fifth header, then its partner's request. Closing the fifth packet needs 32 entries that only the scheduler frees, while the scheduler's first result waits for link 2 to come Up. The port stays in Quiet, ``STATUS`` stays 0x3B and no class moves again. Below the root, class 8's result waits for link 5's credits while link 5 waits to close class 7.
     - serious
     - A link that is not Up is a destination that discards: down admission leaves it out of the packet, and its transmit port drops an up result whole. Neither the scheduler nor the down path waits for a restarting link, and closing waits only for the other contributors.
     - The bench's ``restart`` run (both cases, random restarts of two children 80 to 120 cycles apart, and a watchdog in every run)
   * - D2
     - A seven-source class of back-to-back 32-word packets takes 68 cycles a packet with 4 leaves and 73 with 5 or 6, because the next packet starts only when no second pass is due.
     - minor
     - A two-pass packet may start in the slots that the packet before leaves free, and its header follows that packet's last second pass. 65.5 cycles a packet at 4, 5 and 6 leaves.
     - The bench's ``two_pass`` run (fails above 66), ``make bench-two-pass-leaves``
   * - D3
     - ``rst_noc_n`` falls so that ``published[7:4]`` of the injection buffer see the reset before an edge and ``published[3:0]`` after it. The pointer becomes 0x31, neither 0x3F nor 0x61, and the tree side reads 242 words from a 128-entry buffer. A register reset at the edge that starts an access can replay the previous access.
     - serious
     - Each synchronizer registers the assertion twice in its domain, so every register sees its reset change only at an edge.
     - ``make check-reset-split`` (two copies, the pin just before and just after each of 184 edges, and the asynchronous assertion as its fault case); ``resets`` and ``reset_min``
   * - D4
     - With D3's stages unknown at power-up, the four-state simulator takes the else branch of every ``if (rst)`` for two edges, and the reset check's fault case (a transmit valid without its reset) comes out known.
     - minor
     - The interface gives outputs as undefined until the sixth edge at power-up. The four-state check starts the registered stages asserted, on the RTL and on netlists.
     - ``make check-reset-x``, ``check-reset-x-fault`` and the netlist check
   * - E1
     - Class 50 from links 0 to 4 (two passes with 4 leaves) has second passes due when a class 51 barrier from link 5 starts early. A ``FLUSH`` of class 50 landing in the next two or three cycles is taken at once: links 0 to 3 drop their next class-50 packet, link 4 is busy and keeps it, ``COUNT_FLUSHED`` reads 4, and the next class-50 result combines packets of different sets with error 0.
     - serious
     - The class of the second passes in progress is kept, and a flush of that class waits while they or an owed header are due.
     - The bench's ``flush`` run, which sweeps the flush write over the cycles around an early start
   * - E2
     - The quiet times after a reset and the reset constraint's comment still counted two release edges, and a pin that falls within a setup time of an edge reaches the registers one edge later than the interface said.
     - minor
     - The bounds count four release edges, and the interface gives the later edge and five edges to quiet the outputs.
     - Documents only
   * - E3
     - At power-up the register side's request starts at random and is now first cleared at the third ``clk_reg`` edge after its mux opens. If ``clk_reg`` starts late, the tree side, which serves from 68 tree cycles after its pin rises, can take a random route write or flush.
     - minor
     - A power-up rule: ``clk_reg`` runs for 5 cycles before ``rst_tree_n`` rises (plan and integration notes, Resets).
     - None; the bench starts every clock at time zero
