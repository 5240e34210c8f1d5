Route and sign-off of commit c40fc80
====================================

``make build/route/cru.gds`` built commit c40fc80 from the floorplan to GDS
in 22 minutes on 4 threads. Since the run of commit 6b67f39 the layout has
had three changes: the ECO stage repairs slew on the ``test_mode`` and
``scan_en`` nets (e749ad7), the files that a stage writes beside its
database are remade with it (16acb64), and the global router holds back 20%
of M6 and M7 instead of a quarter (c40fc80). Placement and the clock tree
came out bit for bit the same as before. The whole sign-off, ``signoff run
signoff/cru.toml -j 4 --record``, then ran on the layout from 18:54 for
3 hours 17 minutes, with up to 24 GB. The project's own checks ran beside it.

Global route
------------

A gcell holds 8.9 tracks of M6 or M7. Holding back a quarter rounded that
down to 6, so a third of both layers was held back, and the final global
route of 6b67f39 ended 15 tracks over on M6 beside the west column. A fresh
route of the same repaired database in a new session ended with 0 or 1
track over, so the layer was at its edge rather than short of tracks. With
20% held back on M6 and M7 (22.8% in effect, against 25.5% to 28.5% on M2
to M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - 6b67f39
     - c40fc80
   * - First global route, overflow
     - 1 track
     - 0
   * - Final global route, overflow
     - 15 tracks
     - 0
   * - Worst setup at the global route
     - +3.0 ps
     - +8.9 ps
   * - Hold buffers at the global route
     - 1,379
     - 1,162
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0

The ECO found the one slew violation on the ``test_mode`` net, resized one
cell, added one buffer and 30 hold buffers. The final stage read +44.5 ps of
setup on ``clk_tree`` at the slow corner and +9.2 ps of hold at the fast one.

Verdict
-------

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 3792 s
           fail pending/slew/*: nothing fails under the pending row
           cru:electrical:slew/*: remove the row
   PASS  slack        75 of 75 items passed, 3807 s
   PASS  ir           2 of 2 items passed, 4052 s
   PASS  drc          3 of 3 items passed, 4424 s
   PASS  mutants      2 of 2 items passed, 5242 s
   PASS  routing      6 of 6 items passed, 8301 s
   PASS  clocks       27 of 27 items passed, 11760 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL cru (not signed off): 27 passed; failed: electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Every measured item of ``electrical`` passed: no pin over the slew or
capacitance limit in any mode or corner (worst slew 0.195 ns at SS against
0.32 ns, where the run of 6b67f39 had 0.69 ns). The check failed because
``signoff/pending`` still listed the slew item of that run, and a listed item
that passes must be removed. The row is removed in the commit that adds this
record, and ``signoff run signoff/cru.toml -j 4 --only electrical`` was then
run on the same layout (see below).

.. list-table:: Sign-off figures of the two layouts
   :header-rows: 1

   * - Figure
     - 6b67f39
     - c40fc80
   * - Worst setup (ps)
     - +18.5 (capture, SS)
     - +33.8 (capture, SS); functional +47.6 at SS
   * - Worst hold (ps)
     - +8.4 (capture, FF)
     - +8.6 (capture, FF); functional +8.9 at FF
   * - Worst slew at SS (ns)
     - 0.69 (fail)
     - 0.195
   * - Static drop, worst rail
     - 1.54% (10.8 mV)
     - 1.54% (10.76 mV)
   * - Power on the workload
     - 147.4 mW
     - 147.4 mW
   * - Placed cells, utilization
     - 144,567, 56.5%
     - 144,358, 56.5%
   * - DRC markers beyond stock classes
     - 0 (46,994 in stock classes)
     - 0 (47,040 in stock classes)

Other figures of the run: outline 1.6004, LVS 7 of 7, goals 5 of 5, line
coverage 98.75% and branch coverage 97.50%, 26 of 30 and 14 of 20 mutants
caught with the bench of c40fc80, gate-level simulation 24 of 24.

Own checks and hand-off views, on the same layout: floorplan, clock tree
(worst insertion 303.2 ps, worst skew 14.3 ps), scan shift through all 96
chains of the routed netlist, four-state reset on the RTL and the routed
netlist, SLVT share 2.5%, down-path latency 6 cycles and every fault case
passed. ``make handoff check-handoff-fault`` passed.

Runs after the whole run
------------------------

The bench steps of commit 3b97565 were written for the ten surviving
mutants while the run went on, so the whole run used the bench of c40fc80.
Partial runs on the same layout gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Result
   * - ``--only gatesim``
     - 3b97565
     - FAIL, 23 of 24. ``resets`` failed on the routed netlist on every seed
       (link words outside a packet), because its new capture step raised
       ``scan_en`` with the functional clocks running and so shifted every
       chain. The synthesized netlist passed.
   * - ``--only gatesim``
     - 38d293a
     - PASS, 24 of 24. The capture step runs as ``+test=capture`` on the RTL
       alone.
   * - ``--only lock,design,bench,mutants,coverage``
     - 38d293a
     - PASS: 27 of 30 and 18 of 20 mutants, 98.75% of lines and 97.50% of
       branches. Survivors 20, 21, 29, 99 and 104 are in the testbench
       README.
   * - ``--only electrical``
     - 38d293a, no pending row
     - PASS, 19 of 19 items in 26 minutes, every mode and corner

Not done: the whole run has not been repeated with the bench of 38d293a and
without the pending row, so the block has no SIGNOFF PASS from one run.
