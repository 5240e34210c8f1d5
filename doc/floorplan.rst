Floorplan
=========

The CRU is one flat block, a rectangle 1.6 times as tall as it is wide. Links
0 to 2 enter on the west edge and links 3 to 5 on the east, each beside its
own link buffer, so the two columns of buffers face each other across the
scheduler and the combine tree in the middle. The streams and the two-clock
buffers sit in the south, and the register port, the test ports and the
clock pins in the north. The flow scripts in ``flow/`` find every object by
its master and instance name and derive each place from the core outline, so
a new synthesis gives the same floorplan at its own size. The numbers below
are those of release 1.1.1.

Outline
-------

The outline is the block's contract with the top, and the sign-off limits
hold its area as a goal (at most 45,460 um2). Release 1.1.1 derived it
again, because its repairs add about 100 um2 of cells, which took the
utilization in the outline of release 1.1 to 0.5365. The die is 156.060 by
249.750 um (aspect 1.6003, 38,976.0 um2), the core 2,850 sites by 917 rows
(153.900 by 247.590 um) with its origin at 1.08 um in both directions.
Release 1.1 had a die of 155.142 by 248.130 um (38,495.4 um2) and a core of
2,833 sites by 911 rows, release 1.0.1 a die of 168.534 by 269.730 um. The flow settings hold the figures, and the floorplan stage stops if
core and margin do not fill the die. The floorplan check measures the
utilization that the synthesized netlist, the scan swap and the macros give
in this core (0.530 within 0.005), so that a change of synthesis shows
there and not as a moved outline, and it fails on a die that is not the
fixed outline.

The core is sized so that the synthesized cells, the growth of the scan
swap and the macros fill 53% of it. The scan swap replaces each plain
flip-flop with its mux-D twin, which is 0.27 um wider (DFFHQNx1 is
1.080 um and SDFHx1 1.350 um, both 0.270 um tall), so the floorplan adds
that area before it sizes the core. The floorplan stage prints the outline
that this derivation gives for the netlist it reads, next to the fixed one.

=============================  ==============
Part                           Area (um2)
=============================  ==============
Synthesized cells              15,332.0
Scan swap, 33,403 flip-flops   2,435.1
Ten macros                     2,422.7
Total                          20,189.8
Core at 53%                    38,094
=============================  ==============

With a margin of 1.08 um on every side (20 sites and 4 rows), the die is 1.6
times as tall as wide when the core height is 1.6 times its width plus
1.296 um. The floorplan tries core widths near that solution in whole sites,
takes the row count that keeps the aspect within 0.2%, and keeps the one
whose utilization is nearest 53%: 2,850 sites by 917 rows, 0.5299. The core
origin is at 1.08 um in both directions, on the 0.054 by 0.270 um site grid.

Bands and macros
----------------

Each column of link buffers stands 15.12 um in from its core edge. That band
holds the link's pin registers, credit logic and down FIFO, and it must leave
rows of at least 14 um beside the halo, because shorter row pieces beside a
macro get no tap cells. The columns run from 10.8 um above the core bottom to
12.96 um below its top, and each of the three buffers is centred in a third
of that span, link 0 and link 3 at the north.

The buffers' pins all lie on the left edge of the master. Mirrored about the
y axis (MY), the west buffers turn their pins east toward the centre, and the
east buffers keep R0 with their pins west. No macro is turned by 90 degrees,
because the pins are on horizontal M4.

The injection and ejection buffers stand side by side on the centre line,
10.8 um above the core bottom, with twice the halo between them. Injection
(R0) faces its pins west and ejection (MY) faces them east, so each looks
into a wide channel that holds its stream port and its clock-crossing logic,
and the rows in those channels stay well over 14 um. The two route tables
are stacked at the die centre, 10.8 um apart, in R0.

====================  ======================  ===========  ==================================
Macro                 Instance pattern        Orientation  Lower left (um)
====================  ======================  ===========  ==================================
Link buffers 0 to 2   ``gen_link[i].u_rx.*``  MY           x 16.200, y 181.440, 108.000, 32.400
Link buffers 3 to 5   ``gen_link[i].u_rx.*``  R0           x 131.490, the same rows
Injection buffer      ``u_inject.*``          R0           68.580, 12.960
Ejection buffer       ``u_eject.*``           MY           79.110, 12.960
Route tables          ``u_route.*``           R0           70.740, 114.480 and 129.600
====================  ======================  ===========  ==================================

Keep-outs
---------

Rows are cut 1.08 um around every macro, which keeps cells off the macro
edges and leaves the router room to reach the M4 pins. In front of the pins
there must also be room for hold buffers, because the macro pins need about
50 ps of hold at every corner. At five BUFx2 cells (0.0729 um2 each) for each
of a buffer's 146 inputs, placed at the placement density of 0.6, they cover
2.64 um in front of the 33.6 um pin edge. With the halo, 3.72 um must stay
free, and the narrowest gap in front of a buffer's pins is 42.45 um.

Tap cells stand every 25 um in each row, and every row end has one.

Pins
----

=========================================  ======  =====  ==============================================
Ports                                      Edge    Layer  Span
=========================================  ======  =====  ==============================================
``link0_*`` to ``link2_*``                 west    M4     the link's third of the column, link 0 north
``link3_*`` to ``link5_*``                 east    M4     as on the west edge
``axis_in_*``                              south   M5     the channel west of the injection buffer
``axis_out_*``                             south   M5     the channel east of the ejection buffer
``clk_noc``, ``rst_noc_n``                 south   M5     below the two stream buffers
``clk_tree``, ``clk_reg``, ``scan_clk``,   north   M5     21.6 um about the centre
``rst_tree_n``, ``rst_reg_n``
``reg_*``, ``test_mode``, ``scan_*``,      north   M5     the whole edge
``occ_*``
=========================================  ======  =====  ==============================================

A link's span runs between the midpoints of the gaps to its neighbouring
buffers, so that its 140 pins stay beside its own buffer. The middle span of
the west edge is 74.5 um long, which holds 776 pin places on M4 at two tracks
apart.

Power grid
----------

The grid is sized for a static drop of 18.9 mV, 3% of the 0.63 V slow
supply, with 60 to 100 mW in the block and 2.5 mW in each of the eight
128x64 buffers and 0.8 mW in each route table. The block's supply pins are
the M7 straps, where the level above feeds it.

=====  ============  ==============  ==========  ==================================
Layer  Width (um)    Pitch (um)      Direction   Use
=====  ============  ==============  ==========  ==================================
M1     0.018         each row        horizontal  cell rails
M2     0.018         each row        horizontal  rails doubled, vias down to M1
M5     0.120         5.4 (1.44)      vertical    straps (over the buffers)
M6     0.288         10.8            horizontal  straps
M7     0.544         10.8            vertical    straps and block supply pins
=====  ============  ==============  ==========  ==================================

The pitch is that of one VDD and VSS pair. A worst case by hand, at 100 mW
spread evenly over the planned 18,700 um2 core (8.5 uA/um2 at 0.63 V), takes
each rail from a strap to the middle of the span between two others, with the
wire values of the kit's RC file.

======================================================  ==========
Part                                                    Drop (mV)
======================================================  ==========
M1 and M2 rails, 5.4 um between M5 straps               0.2
Vias from M2 to M5, one cut at each level               0.6
M5 straps, 10.8 um between M6 straps                    2.6
Vias from M5 to M6, two cuts                            2.9
M6 straps, 10.8 um between M7 straps                    1.8
Vias from M6 to M7, some 20 cuts at the 78 nm pitch     0.4
Total on each rail                                      8.5
======================================================  ==========

The buffers draw their current through 8.36 um of width, which a 5.4 um
pitch crosses only once or twice, so their grid carries its own M5 straps at
1.44 um, joined to the M6 straps that cross each buffer three times. The
route tables are 6 um tall, too short for an M6 strap, and take the core's
M5 straps. The placement stage estimates the drop with the router's own
analysis, feeding the M7 straps, with each macro at its planned power and the
rest of 100 mW spread over the cells by area, because the switching activity
is not known yet. On the first placement this gives a worst drop of 6.2 mV on
VDD and 7.2 mV on VSS, both at the supply pins of link buffers. These figures
rest on the macros' typical-only views and on planned power, so they are
estimates until the sign-off drop analysis runs on the routed block.

The M6 to M7 vias are built at a cut pitch of 78 nm, because the default
arrays place cuts 34 nm apart and the kit's V6 spacing rule wants 45 nm.

Scan chains
-----------

Right after the power grid, every plain DFFHQN flip-flop becomes the SDFH of
the same drive and flavour, with its scan enable on ``scan_en``. The
flip-flops of the three reset synchronizers (``u_rst_tree``, ``u_rst_noc``,
``u_rst_reg``) and of the clock controllers (``u_occ_tree``, ``u_occ_noc``,
``u_mux_reg``) stay as they are and join no chain.

After the first global placement, the flip-flops of each clock domain are
ordered along 5.4 um bands that run east and west in turn, and cut into
chains of near-equal length. A domain first gets the fewest chains that keep
it at 400 flip-flops or fewer, and each chain left over goes to the domain
whose chains are then the longest. The domains are those of the functional
constraints (``clk_tree``, ``clk_noc`` and ``clk_reg``), so no chain crosses
a clock. A chain never ends on the first stage of a synchronizer, a
flip-flop whose data comes through buffers or inverters alone from another
domain or from a reset or ``test_mode`` pin, because its output would then
also reach a port. Such an end trades places with the nearest flip-flop
before it that is not a first stage. The first synthesis has 29,884
flip-flops on ``clk_tree``, 663 on ``clk_noc`` and 113 on ``clk_reg``, which
need 75, 2 and 1 chains, so the top needs at least 78 scan ports.

``build/place/scan_chains.txt`` gives the chains for the scan shift
simulation. After a comment line, each line holds the chain index ``k``
(from ``scan_in[k]`` to ``scan_out[k]``), the position ``p`` from 0 at the
scan input, the domain and the flip-flop's instance name, in order of ``p``.

SDFH has only the inverted output, and each flip-flop takes its scan input
from the output of the one before, so every stage inverts. In a chain of
``L`` flip-flops, a flip-flop at position ``p`` is loaded with the value
``v`` by shifting in ``v`` xor (``p`` mod 2) as the ``L - p``-th bit, and
its value appears at ``scan_out[k]`` inverted when ``L - p`` is odd. The
value of a flip-flop here is the one it holds from its D input, which is the
register's value in the RTL.

Placement
---------

Global placement is timing driven at the real clock, with the functional
constraints, their 5% derates and the port budgets, on four threads and with
a fixed seed. It aims at a cell density of 0.6 and looks at routing
congestion as it goes. After the chains are stitched, the ports get buffers,
``scan_en`` gets its buffer tree, setup is repaired once and the cells are
legalized. That stage writes the DEF for the early sign-off run, the netlist
for the equivalence check and the chain file. It reports the worst and total
negative slack of each clock at the slow corner, the worst slack of its port
paths, the drop estimate above and a congestion estimate from a global route.
The flow stops on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro or a supply pin off its net.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF, the synthesized netlist,
the flow's settings and the chain file, and fails on any rule below. It takes
the clock domains from the netlist itself, by the functional clock port in
the logic behind each clock pin, not from the constraints that the
stitching used. ``make check-floorplan-fault`` plants one fault of each kind
(a turned link buffer, a cell in a halo, a link pin on the wrong edge and a
flip-flop cut out of its chain) with ``tests/cases/floorplan_faults.tcl``,
and fails unless the check reports every one.

==============  =================================================================
Rule            Holds when
==============  =================================================================
outline         the die is 1.6 times as tall as wide within 0.2%, and the core lies on the site grid
utilization     the synthesized cells, the scan growth and the macros fill 53% of the core within 0.5%, and the placed design fills at most 62%
orientation     the west link buffers are MY, the east ones R0, injection R0, ejection MY, and no macro is turned by 90 degrees
columns         links 0 to 2 stand in the west column and 3 to 5 in the east, each from north to south
keep-out        no cell, row or other macro lies within the halo of a macro
hold-room       the halo and room for five hold buffers an input stay free in front of each macro's pins
pins            each pin is on its edge, on a horizontal layer west and east and a vertical one north and south, and each link's pins lie beside its buffer
layers          signal and clock layers and the grid stay within M1 to M7, and the block's supply pins are on M7
chains          each chain runs from its scan input to its scan output as the chain file lists it, within 400 flip-flops and one domain, with no odd inversion between stages, no excluded flip-flop and no synchronizer first stage at its end, and every scan flip-flop is in a chain
==============  =================================================================
