First clock tree and route
==========================

We took the placed block of the first synthesis (``LEAVES`` = 6) through the
clock trees, their repair, global and detailed routing, fill, the ECO stage
and the final files, with ``make final gds``. Every stage from the tree on
times the three modes at the slow and the fast corner in one session. The
run decided how the trees are built and how the macros are routed. The
figures below are the router's own, on its extraction, and rest on the
macros' typical-only views, so they are estimates until sign-off runs.

The placement was not the committed one. The placement stage stops on 80
unconstrained endpoints (scan inputs of flip-flops), so it was run on past
that check, and the macros were put on a 2.16 um grid in y (see Routing
below). Everything else is the committed floorplan, grid and placement.

Clock trees
-----------

The first tree was built from the clock ports. The builder then balanced
each controller's own flip-flops, which sit ahead of the mux, against the
whole domain, and clk_tree came out at 92 to 415 ps with 322 ps of skew.
Built from the three mux outputs alone, the same tree reached its sinks in
276 to 288 ps with 12 ps of skew.

The placer had pulled the stream controller to the test pins on the north
edge, 260 um from ``clk_noc`` and from the stream domain in the south, which
put 590 ps of insertion on clk_noc by the placement estimate. Moving only its named cells beside the
pin left its gates behind and gave -468 ps of setup at its pulse gate, so
the stage now moves each controller with every gate that serves it alone.
The stream tree then starts beside its domain, 93 to 96 ps from its root.

A macro clock pin loads 25 fF. Hung on a leaf of flip-flops, a link buffer's
clock came 100 ps after the flops' (419 against 318 ps). Each macro now has a
buffer of its own beside the nearest leaf buffer, fed from the same net.

The timer passed no edge through the shift gates in shift mode, because
``scan_en`` is held at 1 there, and the tree and stream domains were
unclocked in that mode. The flow and the clock-tree check free ``scan_en``
in shift, so that shift paths are timed and repaired.

Insertion, from the clock port at the slow corner, by the clock-tree check on
the extracted layout:

.. list-table::
   :header-rows: 1

   * - Tree
     - func, tree (ps)
     - capture, tree (ps)
     - shift, tree (ps)
     - shift, stream (ps)
     - Skew (ps)
   * - LVT cells, controller gates sized up
     - 298.1
     - 340.7
     - 351.5
     - 327.0
     - 18.3
   * - SLVT cells, scan_clk repeaters
     - 244.4
     - 278.5
     - 285.8
     - 237.8
     - 15.0

The LVT tree fails the check in shift by 1.5 ps (``FAIL shift slow tree
scan_clk: insertion 351.5 ps over 350 ps``). The SLVT tree passes it in
every mode at both corners (``CHECK clock_tree PASS worst insertion 285.8 ps
(limit 350), worst skew 15.0 ps (limit 80), 0 faults``), with the register
tree's skew at 15.0 ps, the stream tree's at 5.5 ps and the register port's
at 2.8 ps, so every port register lies well within 30 ps of its mean.

The controllers' clock-path gates came from synthesis as RVT cells of the
smallest drive. They are now at least twice as strong, and the tree uses
SLVT buffers where the flow may use SLVT. A chain of four buffers carries
``scan_clk`` across the die to the stream controller's shift gate, where a
single repair buffer had left a 144 ps edge.

Routing
-------

Placed on the site grid alone, every macro pin missed the M4 tracks by 6 to
18 nm, and detailed routing stopped at once (``No access point for
u_route.u_sched_table.u_macro/rd_out[0] ... 1713 pins have none``). With
the macros on a 2.16 um grid in y, the least common multiple of the row
height and the M4 pitch, every pin had access points.

The first detailed route then left 507 markers, all at the two stream
buffers (165 metal spacing, 152 end of line, 83 end-of-line keep-out, 53
corner spacing, 28 shorts, 26 cut spacing). Their nets run back over the
macro, and the router dropped a via onto each pin from M5, whose M4 pad
reached the macro's own supply bars 24 nm behind the pins. Closing M4 inside
the macros left 2,530 markers, because the pins then had no room either.
Closing V4 over the macros during routing, and opening it again before the
database is written, routed with no marker in 2 minutes.

Results
-------

The run with SLVT allowed, stage by stage, took 21.5 minutes from the placed
block to the GDS on four threads. Setup is the worst over the functional and
capture modes at the slow corner, hold the worst over all modes and both
corners. The first row is before any repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Markers
     - Cell area (um2)
   * - Tree built
     - 1.3
     - 9.6
     - -126.4 (capture, slow)
     -
     -
     -
   * - Repair on the tree
     - 6.6
     - 23.3
     - 9.9 (func, fast)
     -
     -
     - 24,426
   * - Global route and repair
     - 5.3
     - 24.0
     - 9.1 (func, fast)
     - 0
     -
     - 24,543
   * - Detailed route and extraction
     - 2.5
     - 15.8
     - -1.1 (shift, fast, 1 end)
     -
     - 0
     -
   * - ECO, then the final files
     - 3.3, 2.3
     - 16.4
     - 8.6 (func, fast)
     -
     - 0
     - 24,550

Hold repair added 3,275 buffers on the tree, 1,212 at global route and 86
in the ECO, which changed 97 cells and routed 188 nets again. The block has
132,159 cells, 7.6% of them SLVT, and 1,222,555 um of signal wire on the
global route. Antenna checks found nothing, as the kit's LEF has no antenna
rules. The GDS merge took 20 seconds and left the two macro masters empty,
as the kit has no layout for them.

The first run had its routed slacks from a session in which the extraction
never reached the timer, which takes extracted parasitics only from a SPEF
file. Its detailed-route report showed hold misses of -36 ps in shift that
the written SPEF did not. The routed stages now read back the SPEF that they
write, and the ECO and final stages read it before the constraints, so that
the port budgets count from the mean of the routed clocks.

Not checked
-----------

Sign-off was not run on this layout. ``make check-clock-tree-fault`` ran
the check with limits of 100 and 5 ps, and it failed as it must, with 26
faults (``FAIL func slow tree clk_tree: skew 15.0 ps over 5 ps`` among
them). The check takes 11 minutes, a timing session of about 5 GB for each
mode. The
run used a placement that differs from the committed one in the macro grid,
and the RTL as of the first synthesis. The fast corner's RVT library drops
some XOR and half-adder arcs that the slow one has, so fast-corner hold
through those cells is the timer's guess.
