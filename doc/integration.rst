Integration notes
=================

The CRU goes to chip integration as one hard block, ``cru``, placed and
routed on M1 to M7 in the ASAP7 kit. Every link and stream port is
registered at its pin, and both clock controllers are inside the block, so
the top brings its clocks, resets, the tester's signals and the wires to the
link layer and the cores. ``make handoff`` builds the views below from the
routed database into ``build/handoff/``, then reads the timing views and the
mode constraints back and times them against the routed block before it
finishes.

The figures in these notes come from the views that ``make handoff`` built
at commit 2d01f82 from the layout of release 1.1 (the layout inputs of
commit e3b676f, which the later commits leave unchanged), except where a
section names another layout. The run record of the sign-off run gives the
verdict and the open items.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cru.gds``
     - Layout with the kit's cells merged in
   * - ``cru.lef``
     - Abstract with the outline, pins and blockages
   * - ``cru.v``
     - Routed netlist without tap and filler cells
   * - ``cru_slow.lib``, ``cru_typical.lib``, ``cru_fast.lib``
     - Timing model of the functional mode at each corner
   * - ``cru_slow.spef``, ``cru_typical.spef``, ``cru_fast.spef``
     - Parasitics of the routed block, extracted in the session that wrote the same corner's model
   * - ``cru_func.sdc``, ``cru_shift.sdc``, ``cru_capture.sdc``
     - Constraints of the three modes as timed on this layout
   * - ``cru.pins.rpt``
     - Signal pins by edge, layer and group
   * - ``cru_slow.clocks.rpt`` and the other corners'
     - Insertion delay of each clock
   * - ``check.pass``
     - Result of the read-back check of the timing views
   * - ``readback.pass``
     - Result of the read-back check of the mode constraints

The kit has no layout for the two memory macros (``fakeregfile_128x64`` and
``fakeram7_64x28``), so they are empty cells in ``cru.gds``. The GDS is not
complete until the top merges layouts for them, and no DRC or LVS has been
run on it.

Each timing view is written in a session that has only its own corner's
libraries loaded. With several corners in one session, the fast view would
take the slow corner's clock-to-output and hide hold misses at the top.

.. list-table::
   :header-rows: 1

   * - View
     - Cell libraries
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics.

Outline, pins and power
-----------------------

The routed block is 156.060 by 249.75 um. In the abstract every layer up to
M7 is blocked over the whole outline, because the block routes signals on M2
to M7 everywhere. The top crosses the block on M8 and M9 and reaches the
pins from outside the edge. The pins are 24 nm wide and 84 nm deep, on the
die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - west
     - M4
     - ``link0_*`` to ``link2_*``, link 0 at the north
     - 420
   * - east
     - M4
     - ``link3_*`` to ``link5_*``, link 3 at the north
     - 420
   * - south
     - M5
     - ``axis_in_*``, ``axis_out_*``, ``clk_noc``, ``rst_noc_n``
     - 136
   * - north
     - M5
     - ``clk_tree``, ``clk_reg``, ``scan_clk``, ``rst_tree_n``, ``rst_reg_n``, ``reg_*``, ``test_mode``, ``scan_en``, ``scan_in[95:0]``, ``scan_out[95:0]``, ``occ_tree_pulses[2:0]``, ``occ_noc_pulses[2:0]``
     - 280

Each link has 70 receive pins and 70 transmit pins. The span of each group along
its edge is given in Floorplan, under Pins.

The supply pins are the grid's vertical M7 straps, 0.544 um wide on a
10.8 um pitch: 15 ``VDD`` straps and 15 ``VSS`` straps, each running from
1.071 to 248.679 um. The top feeds them from M8. The block's grid is sized
for a static drop of 18.9 mV, 3% of the 0.63 V slow supply. A drop in the
top's grid adds to the block's own, so the chip's share of that budget must
be agreed between the two levels. The sign-off command's static drop of the
block alone, fed over these straps, is in the run record.

Release 1.1.1 derived the outline again, because its repairs add about
100 um2 of cells, so the die grew from 155.142 by 248.13 um (release 1.1) to
156.060 by 249.75 um, and every pin moved. Every pin keeps its edge and
layer (the script stops on a pin that changed either). The table gives each
group's span along its edge (y on the west and east edges, x on the south
and north edges) in both layouts and the largest move of one of its pins,
from ``scripts/pin_moves.py`` on the pin stage's DEF of release 1.1, rebuilt
from commit 2391350, and that of release 1.1.1. The north edge itself moved
1.62 um up. The pin placer puts each pin within its group's span by the
cells it connects to, so the links' pins and the scan pins move by more
than the outline does.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - Release 1.1 span (um)
     - Release 1.1.1 span (um)
     - Largest move (um)
   * - ``axis_in_*``
     - south, M5
     - 67
     - 60.684 to 67.020
     - 60.396 to 67.404
     - 6.5
   * - ``axis_out_*``
     - south, M5
     - 67
     - 88.140 to 98.412
     - 88.620 to 98.796
     - 10.2
   * - ``clk_noc``
     - south, M5
     - 1
     - 81.228 to 81.228
     - 84.876 to 84.876
     - 3.6
   * - ``clk_reg``
     - north, M5
     - 1
     - 77.868 to 77.868
     - 81.900 to 81.900
     - 5.7
   * - ``clk_tree``
     - north, M5
     - 1
     - 79.596 to 79.596
     - 84.396 to 84.396
     - 6.4
   * - ``link0_*``
     - west, M4
     - 140
     - 159.372 to 204.396
     - 161.580 to 198.732
     - 34.4
   * - ``link1_*``
     - west, M4
     - 140
     - 120.012 to 157.260
     - 97.932 to 159.948
     - 47.9
   * - ``link2_*``
     - west, M4
     - 140
     - 49.068 to 85.836
     - 73.644 to 86.988
     - 33.2
   * - ``link3_*``
     - east, M4
     - 140
     - 159.372 to 204.780
     - 161.580 to 212.556
     - 30.4
   * - ``link4_*``
     - east, M4
     - 140
     - 111.756 to 138.156
     - 96.780 to 157.836
     - 30.3
   * - ``link5_*``
     - east, M4
     - 140
     - 44.172 to 85.836
     - 42.156 to 86.988
     - 33.8
   * - ``occ_*``
     - north, M5
     - 6
     - 80.268 to 82.380
     - 84.684 to 85.836
     - 6.0
   * - ``reg_*``
     - north, M5
     - 75
     - 66.060 to 152.844
     - 73.164 to 153.804
     - 14.1
   * - ``rst_noc_n``
     - south, M5
     - 1
     - 81.516 to 81.516
     - 84.396 to 84.396
     - 2.9
   * - ``rst_reg_n``
     - north, M5
     - 1
     - 78.060 to 78.060
     - 82.380 to 82.380
     - 5.9
   * - ``rst_tree_n``
     - north, M5
     - 1
     - 81.228 to 81.228
     - 84.588 to 84.588
     - 5.0
   * - ``scan_clk``
     - north, M5
     - 1
     - 78.252 to 78.252
     - 83.052 to 83.052
     - 6.4
   * - ``scan_en``
     - north, M5
     - 1
     - 82.764 to 82.764
     - 85.452 to 85.452
     - 4.3
   * - ``scan_in[95:0]``
     - north, M5
     - 96
     - 2.220 to 146.508
     - 2.220 to 153.420
     - 143.7
   * - ``scan_out[95:0]``
     - north, M5
     - 96
     - 65.004 to 90.732
     - 59.436 to 85.068
     - 32.6
   * - ``test_mode``
     - north, M5
     - 1
     - 80.844 to 80.844
     - 84.300 to 84.300
     - 5.1


Clocks
------

Each clock enters at its own pin and reaches its domain through a
glitch-free mux at the root of its tree (controller A for ``clk_tree``,
controller B for ``clk_noc``, the register-port mux for ``clk_reg``). In
functional mode ``scan_clk`` still clocks the select flip-flops on the test
side of the muxes, so it is timed as part of ``clk_reg``, which has the same
10 ns period.

Each ``cru_CORNER.clocks.rpt`` gives the clocks in functional mode with the
5% derates, counted from an ideal edge at the input of the BUFx4 that the
mode constraints put on every input, clock pins included. Each sink counts at
the midpoint of its early and late arrival. The mean is the one that the port
budgets count from, which is the mean that the hand-off constraints chose
their reference registers at. It averages every rising-edge register clock
pin of the clock: the flip-flops below the controller's mux, the
controller's own flip-flops on the pin's net ahead of the mux, and the
macros' clock pins. The earliest, latest and skew are taken over the
flip-flops below the mux alone, the same sinks that the clock-tree check
counts. Of the 32,475 ``clk_tree`` flip-flops, 22,750 are clocked through
one of the 2,076 functional clock gates (the down-FIFO store slots, the
result queue entries and the transmit skid slots), which the tree builder
balanced together with the others. The table is from ``make handoff`` at
commit 2d01f82 on the layout of release 1.1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks (mux, controller, macro)
     - Slow mean, earliest, latest, skew (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``clk_tree``
     - 32,475, 6, 9
     - 246.6, 236.8, 257.6, 20.8
     - 191.2, 183.8, 200.9, 17.2
     - 162.3, 154.0, 172.0, 17.9
   * - ``clk_noc``
     - 679, 6, 1
     - 122.6, 121.5, 130.6, 9.1
     - 94.0, 92.7, 100.5, 7.8
     - 79.0, 77.6, 85.0, 7.4
   * - ``clk_reg``
     - 115, 0, 0
     - 112.6, 111.6, 113.3, 1.8
     - 84.8, 83.9, 85.8, 1.9
     - 70.2, 69.2, 71.3, 2.1

The port budgets of the specification count from the mean arrival of the
port's clock at the block's registers. For the link ports to keep their
612 ps, the link layer's registers must be clocked at that mean, 246.6 ps
after the edge at the BUFx4's input at the slow corner. The six controller
flip-flops sit about 27 ps after that edge, and they pull the ``clk_noc``
mean 0.9 ps below the mean of its tree on the release 1.0 layout. From an ideal edge at the pin itself,
without the BUFx4, every figure was 5.4 to 6.1 ps earlier at the slow corner
and 2.4 to 2.8 ps earlier at the fast one on the release 1.0 layout, which is how the timing views count. A top that balances its tree to
the block should take the reference register's arrival from the hand-off
file. The timing views also give
minimum and maximum clock tree path arcs on every clock pin, which a top's
clock tree builder can balance against.

Timing model
------------

The views are written from ``constraints/model.sdc``, which holds the
functional clocks, the mode's case analysis (``test_mode`` and ``scan_en``
low) and the block's derates, and nothing else. It sets no driving cell, load
or port budget, because the model writer counts a clock pin's driving cell
into every arc, and the top brings its own drivers, loads and budgets.

The model writer counts the derates into the port checks (setup and hold
arcs) but not into the clock-to-output arcs. The top must derate the
model's delay arcs by 5%, as it does any cell, and must not derate its check
arcs again.

The views cover the functional mode only. ``test_mode``, ``scan_en`` and the
pulse counts have no arcs there, and the ``scan_in`` pins keep setup and hold
arcs through the scan flip-flops' SI pins, which functional mode never uses.
Shift and capture at the top are timed flat, from ``cru.v``, a SPEF file and
the mode's constraints.

The read-back check puts each view alone in a small top and times a link
input (``link0_rx_data[0]``) and a link output (``link0_tx_data[0]``)
through it, with ``clk_tree`` ideal at the block's pin, no budget, no
uncertainty and the top's 5% derate. The same paths are timed in the routed
block, with the SPEF of the same session, when the view is written. A view
fails when a figure differs by more than 5 ps or the clock-to-output does not
fall from slow to typical to fast. The check passed on this layout, with
each cell giving the model's figure and then the routed block's:

.. list-table::
   :header-rows: 1

   * - View
     - Late clock-to-output (ps)
     - Early clock-to-output (ps)
     - Input setup slack (ps)
     - Input hold slack (ps)
   * - slow
     - 405.92, 405.39
     - 345.70, 345.76
     - 988.05, 988.05
     - -132.83, -132.83
   * - typical
     - 301.48, 301.24
     - 258.93, 259.00
     - 1004.42, 1004.42
     - -122.58, -122.58
   * - fast
     - 245.67, 245.30
     - 211.33, 211.33
     - 1007.43, 1007.43
     - -119.54, -119.54

The hold slack is negative only in this probe, because its input changes at
the ``clk_tree`` pin, some 250 to 280 ps before the input register's clock. The
real budget counts from the mean arrival. ``make check-handoff-fault`` swaps
the slow and fast views and requires the check to fail. It does, with all
eight figures of the two views and their order at fault.

Constraints
-----------

The project's mode constraints are Tcl. They measure the routed trees to
place each port budget at the register nearest its clock's mean arrival, and
they use a helper of the sign-off installation to do it. The hand-off files
are written out of them as plain SDC, from a session with the routed
database, its SPEF and both corners, so they need nothing outside the files
themselves. Each budget is tied to a reference register of this netlist, so
the files belong to ``cru.v`` and its SPEF. They keep the block's boundary
assumption (a BUFx4 driving every input and 8 fF on every output), which a
top replaces with its real drivers and loads. The reason for each exception
is in the project's constraints.

The writer of the files names the slow library in every
``set_driving_cell``, which stops a session that has only the fast libraries
loaded (STA-0115). The library is taken out of the written files, so each
file can be read at either corner alone.

``make check-handoff`` reads each mode's file back into the routed database
with the same corner's SPEF, at the slow and at the fast corner, in a session
of its own for each mode and corner. The same session reads the project's
constraints for that mode into a second mode, with the same libraries and
parasitics. A mode passes at a corner when all of the following hold:

- The file reads without a warning or an error.
- Both readings have the same clocks.
- In both readings, a clock's active edge reaches every one of the 33,303
  register clock pins.
- Every reference register is reached by its clock and lies within 1 ps of
  the clock's mean arrival at that corner, or at most 1 ps farther from it
  than the register that the project's constraints pick there.
- The worst setup and hold slack of every clock and path group is within
  1 ps of the final stage's figure for that mode and corner.

The worst port slacks of each clock are printed beside those of the project's
constraints but are not judged. Two registers at the same mean arrival can
differ by several ps in their early and late arrivals and in the clock path
that they share with the port registers, and the port slacks move with them.
On the layout of commit ebe636f the ``clk_tree`` outputs came out 4.1 ps
apart in capture at the slow corner, with both registers within 0.01 ps of
the mean.

The files are written one mode a session. The sign-off helper that measures
a clock's mean arrival takes every scene that has a clock of that name, so
in a session of several modes shift's ``scan_clk``, which reaches every
register, took part in the choice for capture. On the layout of commit
ebe636f that tied capture's register and test port budgets to a ``clk_tree``
register, 79 to 151 ps off. The flow's own sessions hold all three modes,
and read each mode's file while the modes read before it have their clock
ports held low, so each file chooses its reference registers from its own
clocks alone. Read that way into one session on the layout of release 1.0,
the three files picked the same reference registers as the hand-off files
written one mode a session. On the layout of commit 5a2cb2b every mode
passed the read-back at both corners against the final stage, each clock and
path group within 1 ps.

``make check-handoff-readback-fault`` makes two faulty copies of
``cru_func.sdc``, one with the link reference register renamed and one with
the link budgets tied to the stream reference register, and a copy of
``cru_shift.sdc`` with both shift gates held shut. The read-back must fail on
all three. It failed on the first at the unmatched pin (STA-0363), on the
second at a reference register that ``clk_tree`` does not reach, and on the
third with 33,168 of the 33,303 register clock pins unclocked.

Shift holds the scan flip-flops' SE pins at 1, not the ``scan_en`` port.
``scan_en`` is the enable of both shift gates, and some timers pass no rising
edge through a clock gate whose enable is held at 1. With the constant on the
port, as in release 1.0, a stand-alone OpenSTA session at the fast corner
reached the tree's flip-flops with the falling edge of ``scan_clk`` only.
``scan_en`` is then timed in shift into the shift gates' enables and the
controllers' synchronizers, against its 4 ns budget.

Trying the views
----------------

``make handoff-trial`` builds a small top from the views alone, as an
integrator would first try them. It reads the kit's technology and cell LEF
files, ``cru.lef`` and one corner's model, and writes a top in which a kit
flip-flop (``DFFHQNx1``) drives ``link0_rx_data[0]`` and another samples
``link0_tx_data[0]``. One top clock drives both flip-flops and ``clk_tree``.
The block is placed with ``place_macro`` 30.24 um inside a die of 229.0 by
330.2 um, and each flip-flop 2 um outside the west edge, level with its pin.
The flip-flops get an ideal latency equal to the block's mean arrival from
``cru_slow.clocks.rpt`` or ``cru_fast.clocks.rpt``, as the Clocks section
asks of the link layer. The top uses the 30 and 8 ps uncertainties and the
5% derates. Each corner runs in a session of its own.

Every one of the 1,256 signal pins of the abstract has a pin of the same name
in the model, and the three pins that the top uses were found by name. On
the layout of commit ebe636f the paths gave these slacks:

.. list-table::
   :header-rows: 1

   * - Corner
     - Path
     - Setup slack (ps)
     - Hold slack (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - slow
     - into ``link0_rx_data[0]``
     - 618.5
     - 188.3
     - 80.1
     - 123.3
   * - slow
     - out of ``link0_tx_data[0]``
     - 725.9
     - 73.6
     - 142.7
     - 87.0
   * - fast
     - into ``link0_rx_data[0]``
     - 770.2
     - 74.0
     - 193.7
     - 43.9
   * - fast
     - out of ``link0_tx_data[0]``
     - 816.0
     - 29.8
     - 219.1
     - 38.4

The margin is what the same path leaves once the link layer takes its
612 ps budget from the mean arrival. It is not a sign-off figure. The top's
clock is ideal, so its latency carries no derate and no common-path credit,
the input is driven by the kit flip-flop and not the boundary's BUFx4, and
only one bit of link 0 is timed. The flip-flops take the mean measured with
the BUFx4 on ``clk_tree``, but the block's pin has no driver in this top, so
they are clocked 5.8 ps (slow) and 2.6 ps (fast) later than the block's own
mean there. In the read-back of ``cru_func.sdc`` at the
slow corner the block's worst link port slacks are 54.3 ps into the inputs
and 79.5 ps out of the outputs.

Resets and test
---------------

The three resets are asynchronous, active low and caught by a synchronizer
in each domain, whose registers see the reset from the third edge of the
domain's clock after the pin falls until the fourth edge after it rises
(one edge later when the pin changes within a setup time of an edge). What each clears, and what a port does while its logic is in reset,
is given in PAITA-CRU interface, under Resets. The top must keep these
rules, which come from the clear of the two-clock buffers and, for a reset
of one domain alone, from the five cycles that its outputs take to become
quiet before the pin rises (Clocking, resets and the two-clock buffers,
under Resets):

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Further rule
   * - ``rst_tree_n``
     - 11 ``clk_tree`` cycles (10.4 ns); 5 (4.7 ns) when ``rst_noc_n`` stays high
     - whenever it is low together with ``rst_noc_n``, both stay low together for at least 10.2 ns
   * - ``rst_noc_n``
     - 12 ``clk_noc`` cycles (10.9 ns); 5 (4.5 ns) when ``rst_tree_n`` stays high
     - when the two resets do not overlap, neither falls until 5.7 ns after the other has risen
   * - ``rst_reg_n``
     - 5 ``clk_reg`` cycles (50 ns)
     - low while ``rst_tree_n`` is low at power-up, with ``clk_reg`` running for at least 5 cycles before ``rst_tree_n`` rises

At power-up ``rst_tree_n`` and ``rst_noc_n`` are low together for their
minimum lengths, counted from the time both clocks run at their pins.
Every reset pin stays high throughout test mode, because a low pin clears
the test branch of its clock mux and stops the domain's clock.

The tester's order is given in full in Clocking, resets and the two-clock
buffers, under Tester protocol. In short:

1. With ``scan_clk`` low and both pulse counts at 0, raise ``scan_en`` and
   then ``test_mode``, and give four ``scan_clk`` pulses that open the test
   branches before shifting.
2. Shift with ``scan_en`` high. ``scan_en`` changes only while ``scan_clk``
   is low.
3. For capture, hold ``scan_clk`` low, set ``occ_tree_pulses`` and
   ``occ_noc_pulses`` (2 for a launch and capture pair, 0 for a domain not
   under test) and lower ``scan_en`` for at least 10 ns. The register domain
   is captured by one ``scan_clk`` pulse with both counts at 0.
4. Raise ``scan_en`` and shift out.
5. To leave test mode, set both counts to 0, lower ``test_mode`` with
   ``scan_en`` high, give at least two more ``scan_clk`` pulses, then lower
   ``scan_en`` and reset every domain.

The 96 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, at most 350
flip-flops each, every chain in one clock domain. The scan flip-flops have
only an inverted output and each takes its scan input from the one before,
so every stage inverts (Floorplan, under Scan chains). The chain file of the
flow (``build/place/scan_chains.txt``) lists each chain's flip-flops in
shift order with their domains.

Clock controllers in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` runs the clock controllers' testbench on the routed
netlist (``make occ-netlist``) and keeps its log as
``build/handoff/occ_netlist.log`` beside the views. The run places ``cru.v``
in the testbench with the kit's cell models, from every register unknown
and from a random start, goes through power-up, shift, capture with every
pulse count from 0 to 4 on both controllers, the register domain's capture
and the return to functional mode, and counts the pulses and measures the
phases at each controller's output net. A run with ``scan_en`` lowered
while ``scan_clk`` is high must fail, and does. The top reruns it on the
netlist it received with ``make occ-netlist OCC_NETLIST=PATH/cru.v`` from a
checkout of this repository; it needs the kit's cell models and the
simulator, and nothing of the flow. The run is at zero delay, so pulse
widths at the cells are judged by the sign-off's pulse-width and clock-gating
checks, which Clocking, resets and the two-clock buffers quotes.

Power
-----

The sign-off command estimates the block's power at the typical corner
from the switching activity of the bench's workload run on the routed
netlist. For the macros it adds the power that the limits assume (2.5 mW
for each link or stream buffer, 0.8 mW for each route table, 21.6 mW in
all) to their own Liberty power. In the record run of release 1.1 (commit
2d01f82) it gave 116.3 mW, against 148.2 mW for release 1.0.1:

=============  =============  ===========
Part           Release 1.0.1  Release 1.1
=============  =============  ===========
Macros         74.7 mW        74.8 mW
Sequential     45.2 mW        19.8 mW
Clock network  18.6 mW        13.0 mW
Combinational  9.7 mW         8.7 mW
Leakage        1.4 mW         1.5 mW
Total          148.2 mW       116.3 mW
=============  =============  ===========

Its static drop analysis feeds the grid over the block's M7 straps and found
1.67% (11.7 mV) on the worst rail, against the specification's 3%
(18.9 mV). The straps are assumed to be held at the supply, so the top's
own drop down to M7 comes on top of this figure, and the two levels must
share the 3% between them.

Estimates
---------

The macros have one typical Liberty view, which every corner uses. We
assume that a macro's clock-to-output, setup and hold scale from typical to
each corner as the kit's flip-flops do (``scripts/flop_corner_scaling.py``),
and never by less than 10%. At the slow corner the clock-to-output is
derated by 1.5, setup by 1.75 and hold by 1.5, and at the fast corner the
early clock-to-output by 0.7. Every other arc keeps the 10%. A session that
holds both corners in one mode, as the flow does, takes the stricter
corner's factor for each arc.

The port arcs of the views pass through no macro, because every port is
registered at its pin, but the minimum-period arcs and every internal path
through a link buffer, a stream buffer or a route table rest on that view.
At the slow and fast corners they are estimates, as is every slack of the
routed block. The worst macro slacks of the layout of release 1.1
(``make report-macro-slack`` at commit 2d01f82) are
listed below, from ``make report-macro-slack``: one mode and corner a
session, with that corner's libraries and macro factors, on the flow's
extraction of the routed layout. Functional and capture mode give the same
figures; shift mode gives the same hold figures and more setup room.

========  ============================  =====================================
corner    launched by a macro (ps)      captured by a macro (ps)
========  ============================  =====================================
SS setup  +160.4 (schedule table)       +95.1 (schedule table address)
SS hold   +164.3 (link buffer 2)        +108.3 (link buffer 3 write data)
FF setup  +446.8 (schedule table)       +474.2 (schedule table address)
FF hold   +123.0 (link buffer 2)        +35.1 (link buffer 3 write data)
========  ============================  =====================================

Its fault case, ``make report-macro-slack-fault``, names no macro and fails
all 24 items.

Building the views
------------------

``make handoff check-handoff-fault`` took 3 minutes on 4 threads on the
layout of commit c40fc80, beside a sign-off run. On the layout of commit
415c292 the abstract and constraints session took 112 seconds and up to
7.8 GB, most of it in reading the three mode constraints, and each corner's
session took about 13 seconds and 1.5 GB. The sessions run one at a time.
On the layout of commit ebe636f the six read-back sessions of the mode
constraints took 3 minutes on 4 threads and up to 2.8 GB, its fault case one
minute, and ``make handoff-trial`` 5 seconds.
