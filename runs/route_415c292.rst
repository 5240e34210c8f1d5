First route of the complete RTL
===============================

``make final gds`` ran on the placement of commit 415c292 (see the record
of that placement) on a clean clone, on 4 threads, in 25 minutes 32
seconds, and left a routed database, DEF, netlist, SPEF and a merged GDS.
The figures below are the flow's own, from its extraction at the end of
each stage, with the macros' typical-only views under a 10% derate. They
are not sign-off figures: the sign-off command was not run on this layout,
and the clock-tree check (``make check-clock-tree``) was not run on it
either.

.. list-table:: Final stage, worst slack per clock (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk_tree`` setup
     - ``clk_tree`` hold
     - ``clk_noc`` setup
     - ``clk_noc`` hold
   * - func
     - slow
     - +17.0
     - +31.6
     - +174.4
     - +46.7
   * - func
     - fast
     - +164.6
     - +9.7
     - +307.0
     - +14.4
   * - capture
     - slow
     - +9.8
     - +31.6
     - +161.7
     - +35.1
   * - capture
     - fast
     - +157.4
     - +9.7
     - +300.2
     - +8.5

Shift mode has +4,662.9 ps of setup and +9.7 ps of hold on ``scan_clk``, and
``clk_reg`` has more than 5 ns of setup and at least +16.5 ps of hold.
No group has a failing endpoint. Global routing ended with no overflow, and
detailed routing and the ECO with no router marker and no antenna
violation.

The trees were built from the three controller outputs with 1,176 SLVT
buffers for 31,864 sinks. The final netlist has 138,969 cells: 92.0% RVT,
5.0% LVT and 3.0% SLVT. The GDS merge left the two macro masters as empty
cells, because the kit has no layout for them.

This layout is of the RTL before the timing changes of commits 5718d60 and
78dc11f, so the next run routes the current commit and then runs the whole
sign-off.
