Release 1.0.1 in progress, layout of commit c0e7b72
====================================================

Main changes five things that the hand-off of release 1.0 left misleading:
shift holds the scan flip-flops' SE pins at 1 instead of ``scan_en``
(5a2cb2b), the flow reads each mode with the other modes' clocks held off
(5a2cb2b), the read-back counts unclocked registers and judges every mode
against the final stage (247f2ef), the hand-off clock table is measured as
the port budgets are (b0a9727), the macros scale per corner (31ab4b8), and a
pulse-width check stands in ``make signoff`` (c0e7b72). The layout below is
``make gds`` of commit c0e7b72 in the project folder (24 min 13 s on 4
threads), with the own checks, ``make handoff``, ``make handoff-trial`` and
the sign-off's timing group run on it. The whole ``make signoff`` of
release 1.0.1 had not been run then; its release run is
runs/signoff_4ee94e3.rst.

Flow against sign-off
---------------------

The final stage's worst slack per mode and corner, in ps, beside the
sign-off's timing sessions (``signoff run signoff/cru.toml --only timing -j
4``, one mode and corner a session, its own extraction):

========  ======  =============  ===============  ============  ==============
Mode      Corner  Setup, flow    Setup, sign-off  Hold, flow    Hold, sign-off
========  ======  =============  ===============  ============  ==============
func      SS      +63.8          +56.2            +31.9         +32.2
func      FF      +179.1         +174.4           +9.5          +8.6
shift     SS      +605.4         +613.6           +31.9         +32.2
shift     FF      +751.5         +748.5           +9.5          +9.0
capture   SS      +51.1          +43.5            +30.9         +28.1
capture   FF      +172.1         +167.1           +7.5          +6.2
========  ======  =============  ===============  ============  ==============

The flow's shift setup figure is its path-delay group, the worst of that
mode. Hold agrees within 2.8 ps and setup within 8 ps. The flow times with
its own extraction of the routed database and both corners of a mode in one
session, and takes the envelope of the two corners' macro factors, so its
figures are expected to differ by a few ps. The hand-off read-back (below)
reads the same constraints as the sign-off, one mode and corner a session,
with the hand-off SPEF, and matches the final stage within 1 ps.

Against release 1.0 (commit d00a48a, closing run) the sign-off's worst setup
moved from +33.8 to +43.5 ps (capture, SS) and functional setup from +47.6
to +56.2 ps. The worst hold moved from +8.6 to +6.2 ps (capture, FF), on
``reg_wdata[22]`` into ``u_reg_port.pin_wdata[22]``: the flow now places
capture's register port budgets from the register that capture alone
chooses, so its hold repair worked to the same budget as the sign-off and
stopped closer to it. Functional hold at FF is +8.6 ps (release 1.0: +8.9).

Sign-off timing group
---------------------

``signoff run signoff/cru.toml --only timing -j 4`` on this layout passed
corners (14 of 14), parasitics (3 of 3) and slack (75 of 75). It failed one
electrical item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[59]

The functional constraints hold the scan inputs constant, and the port
buffering passes constant inputs by. On release 1.0 every scan input had a
buffer at its pin (the same item passed). The likely source is the repair
in shift, which timed those inputs with ``scan_en`` free; that was not
traced. Commit 9d86f87 frees the
constant test inputs for the port buffers as ``scan_en`` already was, and on
its placement ``scan_in[59]``, ``test_mode`` and ``scan_en`` each drive a
port buffer. The checks sdc, clocks, constrained and exceptions of the group
had not ended when the layout of commit 9d86f87 replaced the files, and the run was stopped.

``make gds`` of commit 9d86f87 (the same flow, 27 min) routed a layout whose
final stage is met in every mode and corner but with less setup room: the
worst setup is +28.7 ps (capture, SS, ``clk_tree``; c0e7b72: +51.1) and
functional +31.1 ps (c0e7b72: +63.8), the worst hold +6.2 ps (capture, FF,
``scan_clk``, unchanged). Before the ECO stage shift hold at FF was -4.2 ps,
and the ECO stage repaired it to +10.0 ps. Why the port buffers on the 64
scan inputs and ``test_mode`` cost 22 ps of ``clk_tree`` setup was not
traced at the time. The record of the later sign-off run on this layout
(runs/signoff_c6bed70.rst, SIGNOFF PASS) reads the worst paths: the loss
lies in the hold buffers of a link input, which the hold repair at global
routing placed, and not in a path through the new port buffers.

Own checks on this layout
-------------------------

- ``make check-clock-tree`` (one session a mode and corner now): worst
  insertion 296.9 ps, worst skew 11.9 ps (release 1.0, two corners a
  session: 303.2 and 14.3). Its fault case failed as it must.
- ``make check-scan-enable``: latest arrival 1,006.5 ps against 2,647 ps.
- ``make check-pulse-width``: PASS. Controller outputs at worst 48.6%
  (capture, SS, controller B), domains' flip-flops at worst 47.5%
  (``clk_tree``, capture, SS); doc/clocking.rst has the table. The fault
  case failed at 43.9%.
- ``make check-floorplan`` and its fault case passed.

Hand-off
--------

``make handoff`` passed: the views of all three corners, the read-back of
each mode at both corners (6 of 6 sessions; 52 clock and path group figures
judged against the final stage, the largest difference 0.05 ps; 0 of the
33,303 register clock pins unclocked in each of the 12 readings) and the
controllers' testbench on the routed netlist (5 runs, the ``scan_en``
violation caught). ``make check-handoff-readback-fault`` failed on all three
faulty copies, the third with 33,168 of 33,303 pins unclocked.
``make handoff-trial`` passed at both corners.

The hand-off clock table (``cru_CORNER.clocks.rpt``), in ps:

==========  ======  =====  ========  ======  ====
Clock       Corner  Mean   Earliest  Latest  Skew
==========  ======  =====  ========  ======  ====
clk_tree    slow    251.8  246.1     258.1   11.9
clk_noc     slow    122.0  119.2     127.1   7.9
clk_reg     slow    127.3  126.1     128.7   2.5
clk_tree    fast    166.5  162.0     171.4   9.3
clk_noc     fast    77.3   75.6      81.2    5.6
clk_reg     fast    77.9   76.5      79.9    3.4
==========  ======  =====  ========  ======  ====

The earliest, latest and skew count the flip-flops below each controller's
mux (32,475, 679 and 115), as the clock-tree check does, whose functional
figures at the slow corner are 245.9 to 257.8 ps (11.9), 119.0 to 126.9 ps
(7.9) and 126.0 to 128.6 ps (2.5). The mean counts every register that the
port budgets' helper counts (also the 6 controller flip-flops of each PLL
clock and the macros' clock pins). On release 1.0 the table gave
``clk_tree`` a mean of 247.9 ps and a latest of 281.6 ps at the slow corner:
the mean came from an ideal edge at the pin, while the budgets count the
BUFx4 that drives every input in the mode constraints (5.75 ps at the mux
output), and the latest was a link buffer macro's clock pin.

Macros at the corners
---------------------

The factors come from ``scripts/flop_corner_scaling.py``, which reads the
kit's SEQ libraries of both flavours at TT, SS and FF for SDFHx1 and
DFFHQNx1, at clock slews of 20 and 40 ps, a data slew of 20 ps and a load of
2.88 fF. Its summary::

    arc             SS/TT min SS/TT max FF/TT min FF/TT max
    clock_to_output      1.40      1.49      0.72      0.75
    setup                0.94      1.74      0.59      0.99
    hold                 1.26      1.49      0.71      1.00

The macros' derates are therefore SS 1.50 late and 0.90 early on delays,
setup 1.75, hold 1.50; FF 1.10 late and 0.70 early, setup and hold 1.10; TT
10% on each. The macro slacks in the integration notes were measured on the
release 1.0 layout with these derates, one corner a session, by a script
that was not committed; on the layout of 9d86f87 they come from ``make
report-macro-slack`` (commit f935cfc).

Plain OpenSTA on the shift file
-------------------------------

``scripts/probe_shift_edges.tcl`` reads a hand-off netlist, SPEF and one
mode file into a stand-alone OpenSTA session at one corner and counts the
register clock pins that no active clock edge reaches. On this layout's
hand-off, ``cru_shift.sdc`` left 0 of 33,303 at SS and at FF. On the hand-off
of the layout of commit 5a2cb2b at FF, the shift file with ``scan_en`` held
at 1 on its port added left 4. On the
release 1.0 hand-off the same timer reached a link transmit flip-flop with
the falling edge of ``scan_clk`` only.
