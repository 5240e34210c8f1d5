Protocol models
===============

We check the link restart, alignment and down admission rules of the
specification (PAITA-CRU interface, sections Credits, Link restart and
Routes) with two Murphi models before the link ports, the scheduler
and the down path are written. The link model follows one link cycle by
cycle through resets, restarts and traffic. The alignment model follows a
few nodes cycle by cycle with their route tables, link buffers, down FIFOs
and ejection, in four cases, two of which (R1 and R3) come from the design
review. Each model also has variants with a rule broken, which must give a
counterexample, and each counterexample is a directed test in
``tests/cases/protocol_*.txt``.

``make model`` runs ``model/protocol/run.sh``. It builds each variant with
rumur, compiles the verifier with ``cc -O2 -mcx16``, runs it on 4 threads
with a limit of five minutes and fails on any error, any cover that is never
hit, a time-out, a missing result, or a broken variant that gives no
counterexample or a different one. The traces go to ``build/model/*.trace``.
The run is outside CI.

Results
-------

These are the figures of one run of ``run.sh`` on the shared machine (load
9 to 13 on 15 cores), which took 4 min 34 s of wall time with compilation.
A passing run explores the whole state space, so its count is exact. A
counterexample is found by a breadth-first search on 4 threads, so its state
count and trace length change a little from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - variant
     - states
     - time (s)
     - result
   * - link_window
     - link restart with the reply window
     - 2,365,016
     - 145
     - pass
   * - link_spec_reset
     - link restart as first written
     - 255,673
     - 4
     - old-incarnation word accepted (14 cycles)
   * - link_spec_retry
     - as first written, resets only while both ends are Up
     - 492,586
     - 12
     - credits of two incarnations mixed (41 cycles)
   * - align_classes
     - case a, rules 1 and 4 kept
     - 21,360
     - 3
     - pass
   * - align_classes_r1
     - case a, rule 1 broken
     - 7,403
     - 0
     - deadlock
   * - align_ring
     - case b, rule 2 kept
     - 63,206
     - 15
     - pass
   * - align_ring_r2
     - case b, rule 2 broken
     - 25,847
     - 1
     - deadlock
   * - align_square
     - case c, whole-packet admission
     - 12,750
     - 2
     - pass
   * - align_square_word
     - case c, per-word admission, 16-entry FIFOs
     - 1,850
     - 0
     - deadlock
   * - align_order
     - case d, one injection order
     - 5,540
     - 1
     - pass
   * - align_order_r4
     - case d, opposite injection orders
     - 229
     - 0
     - deadlock

Link restart model
------------------

The model ``link.m`` holds two ports joined by one link, with both
directions and both channels. Each rule is one tree cycle of both ports. A
cycle delivers what leaves the link's last register stage, applies at most
one event at each port (a reset edge, the scheduler or down path freeing an
entry, or a new packet), and then lets each port send one word or marker and
its credit pulses into the first stage. The two directions have 1 or 2
stages each, fixed for a run, and every pair of latencies is explored.

Times and sizes are scaled down with the inequalities between them kept.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - up buffer
     - 128 entries
     - 2
   * - down FIFO
     - 53 entries
     - 3
   * - packet
     - header and 0 to 32 data words
     - header and 0 to 2 data words
   * - credit loop
     - at most 16 cycles
     - at most 4 (up to 2 stages each way)
   * - Quiet
     - at least 32 cycles
     - at least 5
   * - request repeat in Down
     - 128 cycles
     - 9
   * - reply window (new rule)
     - 16 cycles
     - 4

A reply that the far end sent before it saw the latest request arrives
inside the window, because the window is at least the round trip. A reply
that answers the latest request comes after a full Quiet, so it arrives at
least 6 cycles after the request in the model (33 in the design) and is
never ignored. Without padding it arrives at most 8 cycles after the request
(47 in the design), which is before the next repeat.

Both ports start in reset. After that there are at most 3 more resets, of
either end and of any length, at any time, and at most 3 packets in the
whole run, on either channel and from either end. Reset clears the port,
drops what arrives and sends nothing. The model checks the following.

* No buffer overrun, and no word sent without a credit.
* A header arrives only outside a packet and a data word only inside one,
  so a packet closed by a restart must have been padded to its full length.
* A port never holds more credits than the far buffer has entries, and its
  credits, the pulses and words on the way and the credits still owed never
  exceed the free entries.
* No word of an old incarnation is accepted, and no credits of two
  incarnations are mixed. A ghost bit marks every word, credit pulse and
  held credit that was on its way when the receiving side was cut by a reset
  or a restart.
* With the window, nothing but a request reaches a port in Quiet.
* A port restarts at most twice between resets, so there is no restart loop.
* From every state, both ends can reach Up with every credit accounted for
  (a rumur liveness property).

Covers confirm that the runs reach a request lost in reset, crossed
requests, a reply inside the window, a reset in Quiet, a reset in the middle
of a packet and padding that waits for buffer space. In ``link_window`` a
request reaches a port that is still in reset in 2,224 transitions, which
covers one end leaving reset while the other is still in it, and the
liveness property shows that both ends still reach Up.

The reply rule had to change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As first written, a port in Down enters Up on any reply. The model shows
that a reply can answer an older request and cross the port's latest one on
the link, and the two ends then disagree about the credits.

In ``link_spec_reset`` both ends leave reset together, their requests cross
and both enter Quiet. Port 1 is reset again during its Quiet and its new
request leaves just as port 0 ends Quiet and sends its reply. Port 1 takes
that reply in Down and accepts port 0's credit pulses. Port 0 then receives
the request in Up, restarts and later returns its credits again, while
port 1 still holds the first ones and sends a word on one of them. Port 0
accepts that word after its second Quiet. With more traffic port 1 would
overrun port 0's buffers.

In ``link_spec_retry`` the link is up and busy when port 1 resets in the
middle of an up packet. Port 0 enters Quiet, but its up buffer is full, so
the padding waits for the scheduler and the Quiet lasts until port 1
repeats its request. Port 0's reply and the repeated request cross. Port 1
enters Up and returns its credits, which port 0 drops during its second
Quiet, so port 0 can never send to port 1 again, and port 1 holds credits
of both of port 0's incarnations. Because a reduction waits for its slowest
member without limit, a long Quiet is normal. A reply at the end of it then
crosses a repeated request whenever it leaves within a round trip of one,
which in the design is up to 16 of every 128 cycles.

PAITA-CRU plan (Link restart) argues that the 128-cycle repeat is longer
than Quiet and the credit loop together, so a repeated request never
reaches a partner that has already answered. That holds only for a Quiet of
exactly 32 cycles. Quiet lasts until the closing is written, which on the up
channel can take any time, and a second tree reset sends a new request at
any time.

The fix is one more row in the restart table: a reply that arrives in Down
less than 16 cycles after the port last sent a request is ignored. The port
stays in Down, the far end takes the request in Up and restarts, and its
next reply comes after a full Quiet, outside the window. If the far end was
still in Quiet when the request came, its reply may fall inside the window
and be ignored too, and the next repeat restarts the far end once more. The
window must be at least the link's round trip, which the 16-cycle credit
loop bounds, and shorter than Quiet. ``link_window`` checks this rule with
every other rule unchanged, and both counterexamples become directed tests
(``protocol_reply_crosses_reset_request.txt`` and
``protocol_reply_crosses_retry_request.txt``). With the window, the rows for
a reply, a word or a credit pulse arriving in Quiet are never used.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* Credit pulses start in the cycle after the reply, so no pulse shares a
  cycle with a marker. This is needed, because a partner in Down takes the
  marker first and drops a pulse of the same cycle. A version of the model
  that sends pulses with the reply loses credits and fails the liveness
  property (after 983 s, so it is not kept in ``run.sh``).
* Credits still owed when a port leaves Up are dropped, because entering Up
  returns every free entry.
* A port in Quiet writes one padding word per channel and cycle when the
  buffer has room, and leaves Quiet once the 32 cycles are over and the
  padding is written.
* Up words are sent one credit at a time, so the padding of an up packet can
  wait for the scheduler. A down packet holds credits for all its words from
  admission, and its padding never waits.
* The transmit port gives a down word priority over an up word, so an
  admitted down packet never waits.
* A port handles what arrives in the state that it had at the start of the
  cycle, and a reset edge or a new packet takes effect after that.

What the link model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It counts words but carries no data and no error flag, so the padding's
error flag and the forwarding of closed packets are left to the testbench.
The scheduler and down path behind the buffers only free entries, at any
time. Each link restarts on its own, so the other five links of a node are
not modelled. Packets of more than 2 data words, link latencies of more than
2 cycles, a fourth reset and a fourth packet are left out to keep the run
near two minutes. The link layer's own retry is outside the model, and the
link never loses a word or marker except into a port in reset.

Alignment and down admission model
----------------------------------

The model ``align.m`` holds up to four nodes with their links, route tables,
link buffers, down FIFOs, ejection and a programme of packets for each
injecting source. Each cycle rule moves every node by one tree cycle from
the state at the start of the cycle, so a word or a freed entry is seen one
cycle later and the credit loop is 2 cycles. The scheduler issues word k of
a class when every contributor in the route has that class's word k at the
head of its buffer. The down path admits a packet only when every
destination has room for the whole packet and is not owned, and owns the
destinations until the packet's last word. Sources inject at any time, and
the cores take one ejected word a cycle. A deadlock is a state where no rule
can change anything before every packet has been delivered whole to every
ejection in its down tree, and a liveness property checks that this end
state can always be reached.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - packet
     - 1 + 32 words
     - 1 + 2 words
   * - link buffer
     - 128 words
     - 3 words
   * - down FIFO, whole-packet admission
     - 53 = 33 + 16 + 4 (packet, loop and sender)
     - 5 = 3 + 2 (packet and loop)
   * - down FIFO, per-word admission
     - 16 (loop)
     - 2 (loop)
   * - ejection space
     - 128 words
     - 5 words
   * - classes
     - 64
     - 2

The four cases are set up as data in the start state.

.. list-table::
   :header-rows: 1

   * - case
     - nodes and routes
     - broken variant
     - counterexample
   * - a
     - Classes 10 and 20 rooted at P with contributors link 0 and link 3.
       N is below link 0 and M below link 3. Two packets of each class.
     - N takes class 10 from its cores and class 20 from a child on its
       link 1 (rule 1 broken at N).
     - N sends class 20 first and M class 10, so P's two heads differ for
       good.
   * - b
     - Ring X0 to X3. Class 10 rooted at X0 down X1, X2, X3 along +x.
       Class 20 rooted at X2. Every node ejects. Three packets per root.
     - Class 20 also runs along +x (X3, X0, X1), closing the +x ring. Kept,
       it goes +x to X3 and -x to X1 and X0.
     - Each +x down FIFO holds a whole packet that waits for room in the
       next FIFO.
   * - c
     - Square. Class A rooted at X and class B at W, both down to Y and Z,
       which eject. Two packets per root.
     - Per-word admission into 2-entry FIFOs.
     - Y ejects A and Z ejects B, Z's FIFO from X and Y's FIFO from W fill,
       and both roots stop.
   * - d
     - Classes 1 and 2 rooted at P, fed only by the cores of N and M.
     - M's cores inject the classes in the opposite order to N's.
     - P's heads hold class 1 on link 0 and class 2 on link 3 for good.

Every broken variant deadlocks and every kept variant delivers all its
packets, with no overrun, no down word that finds no room after admission,
and no interleaved packet at an ejection.

Case d is why the software needs rule 4 (PAITA-CRU interface, Routes): the
cores inject packets of classes in flight at once in one machine-wide order.
With rule 1, each node then forwards them in that order. The kept variant of
case a holds this rule as well, since without it case a hangs in the same
way as case d.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* The scheduler finishes a packet, header to last word, before it starts
  another class, so that a parent link receives whole packets.
* A root's result is a down source of its own node, and its header waits
  for admission like a header from a link.
* The broadcast stage takes one word a cycle. Where two classes are ready
  at once, or two down sources can go, the model tries both the lower and
  the higher index first.
* Ejection is owned from header to last word, like a child link's down
  channel.

What the alignment model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It has no link restarts, data values, combine tree, two-pass classes,
header checks, route writes, class flush or wait limit, and it does not
model the two-clock buffers. It holds two classes, and where three or more
requests meet it tries only two orders.

Checking the checks
-------------------

The broken variants that ``run.sh`` keeps show the deadlock, old-word and
mixed-credit checks failing. We also saw each other check fail on a model
with one deliberate fault (these copies are not kept).

.. list-table::
   :header-rows: 1

   * - fault
     - check that failed
   * - Quiet ends before the padding is written
     - header inside an open packet
   * - a restart keeps the transmit credits
     - no credits outside UP
   * - a restart keeps sending the partial packet
     - word sent without a credit
   * - reply window of 12 cycles
     - restart loop
   * - entering Up returns every entry, not every free one
     - credits never exceed free entries
   * - the reply window removed, the Quiet checks kept
     - credit arrived in QUIET
   * - down admission without the ownership test
     - ejection packets interleaved
   * - up issue without the credit test
     - buffer overrun
   * - whole-packet admission asking for one credit
     - admitted down word found no room
   * - ownership released one word early
     - down word of a packet that owns no destination

Three faults went unnoticed because they change nothing: accepting words in
Quiet (none arrive there once the window is in, which the model now checks),
gating an admitted down word on its credit (admission already holds the
credits), and aligning on the class alone without the word index (the
contributors of a class are popped together, so their heads always share an
index).
