Placement after the timing changes
==================================

CI's test command ran on a clean clone of commit d63fb3e in 21 minutes 30
seconds on 4 threads. This commit has the combine node's rebalanced stages,
the link ports' and down path's shorter paths, and synthesis's layout
estimate with the 5% derate. Synthesis gave 127,543 cells, 33,293
flip-flops and 21,095 um2 of cells, none of them SLVT.

.. list-table::
   :header-rows: 1

   * - Clock
     - Global placement WNS (ps)
     - Detailed placement WNS (ps)
     - TNS (ns)
     - Port inputs, outputs (ps)
   * - ``clk_tree``
     - +44.8
     - +29.0
     - 0
     - +169.0, +66.6
   * - ``clk_noc``
     - +140.7
     - +146.2
     - 0
     - +180.7, +249.5
   * - ``clk_reg``
     - +5,535.0
     - +5,563.0
     - 0
     - +5,881.4, +5,563.0

Compared with the placement of commit 415c292, ``clk_tree`` lost 15 ps at
detailed placement (+44.3 to +29.0 ps) although synthesis gained on every
group that it reported, so the placement figure moves by that much between
netlists and should be judged again after the clock tree. Both stay inside
the goal of -47 ps.

The floorplan check passed every rule (die 168.534 by 269.730 um, 1.6004;
0.5299 of the core as sized, 0.5517 as placed; 96 chains, longest 350). The
placed netlist was proved equal to the RTL with scan_en held at 0, the early
sign-off check passed placement, sdc, constrained and exceptions, SLVT cells
are 2.5% of 138,216 placed cells, the scan shift check shifted all 96 chains
(33,263 flops) and the static drop estimate is 7.5 mV. The sign-off bench
passed 18 of 18 items with 68,013 Mb/s up and down. The mutant check caught
26 of 30 mutants over all modules and 9 of 20 in control logic, which is
listed in tb/pending.
