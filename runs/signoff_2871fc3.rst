First sign-off run on a routed layout
=====================================

``make build/route/cru.gds`` routed commit 2871fc3 (RTL of commit 78dc11f,
unchanged since) from synthesis to GDS in 21 minutes on 4 threads. The
sign-off command then ran on it in full, ``signoff run signoff/cru.toml -j 4
--record``, from 12:03 to 13:57. It was stopped at 1 hour 54 minutes while
its last two timing tool runs (the port audits of the functional and shift
modes at the slow corner) were still going, so the run has no verdict line
and wrote no row to ``runs/signoff.csv``. Every other check had its verdict.
Commit a7aa10a, made during the run, changed only the bench's latency bound
into a parameter with the same default.

Layout
------

144,509 cells (93.7% RVT, 3.9% LVT, 2.4% SLVT), 1,214 SLVT clock buffers for
33,269 sinks. Global routing ended 2 tracks over the adjusted capacity on 2
gcell edges of M6 near (144, 43) um, with no edge short of physical tracks;
detailed routing and the ECO left no router marker and no antenna violation.

Verdicts
--------

Excerpt of the command's output (notes shortened):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  crossings    10 of 10 items passed, 615 s
   PASS  rtl          6 of 6 items passed, 1364 s
   PASS  coverage     3 of 3 items passed, 1410 s
   PASS  lvs          7 of 7 items passed, 1424 s
   PASS  bench        18 of 18 items passed, 1667 s
   PASS  equiv        6 of 6 items passed, 1670 s
   PASS  grid         7 of 7 items passed, 1717 s
   PASS  placement    4 of 4 items passed, 2239 s
   FAIL  gatesim      12 of 24 items passed, 3045 s
           fail final/test=workload: fails from seed1: BENCH FAIL: 6 errors, after:
           BENCH ERROR at 3.794 ns, tree cycle 4: link 0 drives valid 1, sop 0,
           credit 00 during the tree reset
           (the same for the other 11 runs of the routed netlist)
   PASS  power        5 of 5 items passed, 3092 s
   PASS  drc          3 of 3 items passed, 3353 s
           note: the deck ran on 92 of the die's 459 windows
   PASS  macros       11 of 11 items passed, 3671 s
   FAIL  ir           0 of 2 items passed, 3855 s
           fail drop/VDD: 3.0924 % (at most 3), 21.6 mV at u_route.u_sched_table.u_macro (84.265, 126.24)
           fail drop/VSS: 3.9357 % (at most 3), 27.6 mV at u_route.u_sched_table.u_macro (84.265, 125.856)
   PASS  parasitics   3 of 3 items passed, 3887 s
   PASS  electrical   19 of 19 items passed, 3888 s
   PASS  slack        75 of 75 items passed, 3897 s
   PASS  corners      14 of 14 items passed, 3897 s
   PASS  mutants      2 of 2 items passed, 4267 s

The command's worst slacks (ps), from its own timing of the routed layout
with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - TT setup
     - TT hold
   * - func
     - +24.7
     - +30.7
     - +169.4
     - +8.8
     - +125.9
     - +17.0
   * - shift
     - +559.2
     - +30.7
     - +735.0
     - +8.8
     - +669.8
     - +17.0
   * - capture
     - +16.5
     - +30.7
     - +161.9
     - +8.2
     - +116.8
     - +17.0

Diagnosis
---------

Gate-level simulation. The routed netlist failed every run from random start
1 and passed from starts 2, 3 and all ones; the synthesized netlist passed
all four. Each failing run has the same six errors at tree cycle 4 of
power-up and none after. The controller's mux opens its functional branch
within two falling edges of the clock after the reset pin falls, so the
first edge that reaches the tree domain may be the third; the link outputs
are registered one stage behind the reset logic and are defined only after
the fourth edge. The bench judged them from the fourth edge's sample, one
edge early. Which start state shows it depends on the netlist's register
order, which is why only one start of the routed netlist did. The fix is in
the bench (commit 780ab0d): each domain's outputs are judged from the fifth
edge after its reset pin falls. A rebuild of the command's gate-level bench
of this routed netlist with that change passed the workload run from starts
1, 2 and 3. The interface document now states the four-edge power-up window.

Drop. Each route table draws 3.8 mW in the activity of the workload, and
was fed only through the core's M5 straps crossing its M4 supply bars: 16
vias on VSS and 24 on VDD. The standard cells' worst drop was 11.2 mV (1.8%)
on VSS. Commit 6b67f39 gives the tables M5 straps at the buffers' 1.44 um
pitch and M6 straps across them that join the M7 straps above, for 80 vias
per net.

Own checks on this layout (run one by one with the ``make signoff`` command
lines): floorplan, clock tree (worst insertion 303.6 ps, worst skew 14.2
ps), scan shift through all 96 chains of the routed netlist, four-state
reset of the RTL and of the routed netlist, SLVT share (2.4%), down-path
latency (6 cycles) and every fault case passed.

Next: route commit 6b67f39 and run the whole sign-off again.
