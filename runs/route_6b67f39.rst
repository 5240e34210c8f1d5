Route and sign-off of commit 6b67f39
====================================

``make build/route/cru.gds`` routed commit 6b67f39, which gives the route
tables their own M5 and M6 straps, in 20 minutes on 4 threads. The whole
sign-off, ``signoff run signoff/cru.toml -j 4 --record``, then ran on it
from 13:54 for 3 hours 10 minutes; most of the last hour went to the port
audits of the functional and shift modes. The project's own checks ran on
the same layout with the command lines of ``make signoff``.

Verdict
-------

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 3941 s
           fail slew/func/SS: 6 pins over; worst _180901_/A 0.6907 ns (at most 0.32)
           (the same pins in every mode, 0.48 ns at TT and 0.38 ns at FF)
   PASS  gatesim      24 of 24 items passed, 2925 s
   PASS  ir           2 of 2 items passed, 3614 s
   PASS  slack        75 of 75 items passed, 3955 s
   PASS  mutants      2 of 2 items passed, 4647 s
   PASS  routing      6 of 6 items passed, 7750 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL cru (not signed off): 27 passed; failed: electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after the grid and bench changes
   :header-rows: 1

   * - Figure
     - 2871fc3 (first run)
     - 6b67f39
   * - Static drop, VSS and VDD
     - 3.94%, 3.09% (fail)
     - 1.54% worst (10.8 mV)
   * - Gate-level simulation
     - 12 of 24 (fail)
     - 24 of 24
   * - Worst setup, hold (ps)
     - +16.5, +8.2
     - +18.5, +8.4
   * - Electrical
     - 19 of 19
     - 10 of 19 (fail)

Other figures of the run: 127,533 synthesized and 144,567 placed cells,
utilization 56.5%, outline 1.6004, 147.4 mW on the workload (74.7 mW in the
macros), line coverage 98.75% and branch coverage 97.50%, 26 of 30 and 14
of 20 mutants caught, no DRC marker beyond the 46,994 in classes that stock
blocks break. Global routing ended 15 tracks over the held-back share on
15 gcell edges (14 on M6, mostly at y = 134.5 um beside the west column),
with no edge short of physical tracks, and detailed routing left no marker.

Own checks: floorplan, clock tree (worst insertion 302.8 ps, worst skew
14.6 ps), scan shift through all 96 chains of the routed netlist, four-state
reset on the RTL and the routed netlist, SLVT share 2.5%, down-path latency
6 cycles, and every fault case, all passed. ``make handoff`` and its fault
case passed.

Diagnosis
---------

The slew pins are the loads of ``net12055``, driven by ``rebuffer12055``,
an INVx1 that placement repair put on ``test_mode`` near the north edge, and
whose loads sit at the south edge, 265 um away. ``test_mode`` and
``scan_en`` are held by case analysis in the functional mode that the flow
times, so the timer gave the net no slew and no repair stage saw it. In the
first run's layout the same inverter passed, because its loads lay closer.
Commit e749ad7 lifts the case analysis of the two inputs for the ECO's
``repair_design``. On the rebuilt layout the ECO found one slew violation,
sized the inverter and added one buffer. Detailed routing was bit for bit
the same as in this run, and the final stage kept its slacks (functional
``clk_tree`` +17.3 ps setup at the slow corner, +9.4 ps hold at the fast
one). The sign-off command has not been run on that layout.

Next: run the whole sign-off on the layout of e749ad7, then give the
surviving mutants tests, and take the global route overflow at the west
column out at placement.
