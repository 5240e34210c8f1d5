First placement of the complete RTL
===================================

The flow ran from synthesis through detailed placement on a clean clone of
commit 415c292, as CI runs it (``make place`` and the checks behind it), on
4 threads in 9 minutes 27 seconds. This was the first placement of the whole
RTL with the link ports, the down path and the scheduler in their complete
form, and the first with SLVT allowed in the layout. The combine tree and
the link ports' timing changes of the next commits were not in it.

The constraints are the functional mode's, at the slow corner with 5% OCV,
30 ps of setup uncertainty and the port budgets counted from the mean clock
arrival, with ideal clocks before the tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ns)
     - Port inputs (ps)
     - Port outputs (ps)
   * - ``clk_tree`` after global placement
     - +39.7
     - 0
     - +185.7
     - +145.9
   * - ``clk_tree`` after detailed placement
     - +44.3
     - 0
     - +154.4
     - +107.9
   * - ``clk_noc`` after detailed placement
     - +171.1
     - 0
     - +171.1
     - +281.5
   * - ``clk_reg`` after detailed placement
     - +5,633.7
     - 0
     - +5,894.1
     - +5,633.7

The placement goal of within 5% of the period (-47 ps on ``clk_tree``) is
met with margin. The floorplan check passed every rule: die 165.510 by
264.870 um (1.6003), 0.5299 of the core as sized and 0.5534 as placed,
macros in their columns and orientations, keep-outs clear, pins on their
edges and 96 chains of at most 338 flops, one domain each. SLVT cells are
3.2% of the 132,700 placed cells. The placed netlist was proved equal to the
RTL (equivalence check, scan_en held at 0), and ``signoff run --early`` on the placed
DEF passed placement, sdc, constrained and exceptions. The static drop
estimate of the placement step is 6.9 mV against 18.9 mV, an estimate that
rests on the planned power and the macros' typical views.

The scan shift check failed in this run because its port parser took the
placed netlist's input buffers (named ``input10000`` and so on) for port
declarations; after the fix in commit 48dea37 it shifted all 96 chains.
