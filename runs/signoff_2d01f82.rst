Sign-off run that renews the record for release 1.1, commit 2d01f82
===================================================================

What was run
------------

``signoff run signoff/cru.toml -j 8 --record`` in the project folder at
commit 2d01f82, with the locked limits beside it, on the layout that
``make gds`` built from the layout inputs of commit e3b676f (the tree stage
with gate copies of at most 17 flip-flops within 40 um). It took 77 minutes
28 seconds and ended in **SIGNOFF PASS**: 28 checks passed; frozen,
antenna, rebuilt, levels and faults N/A with their reasons; the record
check wrote 17 figures to runs/signoff.csv without comparing them, since a
run that renews the record is no release run. The committed runs/signoff.csv
is that file.

::

    PASS  power        5 of 5 items passed, 1700 s
    PASS  slack        75 of 75 items passed, 1848 s
    PASS  clocks       27 of 27 items passed, 4627 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran in the project folder on the same layout (``make`` with
``THREADS=8``, which the layout's stamps were built with): clock tree
296.9 ps worst insertion and 20.9 ps worst skew (shift, SS), 2,076
functional gates, gated sinks 236.6 to 257.5 ps and ungated 237.1 to
253.6 ps in func at SS; pulse width 48.7% at the controllers' outputs,
47.4% at the flip-flops and 47.5% at gated flip-flops (capture, SS);
``scan_en`` at its 35,343 pins by 1,327.7 ps, the gates' test enables among
them; scan shift through 96 chains on the routed netlist; the four-state
reset check on the routed netlist; SLVT 5.2%; each with its fault case
failing as it must. ``make prove-mutants`` and ``make prove-mutants-fault``
passed on the RTL at commit e59aaac. ``make handoff``, ``make
handoff-trial`` and ``check-handoff-readback-fault`` passed: 6 of 6
read-back sessions, 0 of 33,303 register clock pins unclocked in 12
readings, the controllers' netlist run with its fault case failing.

Before and after
----------------

==============================  ===============  ===============
Figure                          Release 1.0.1    Release 1.1
==============================  ===============  ===============
Power on the workload           148.2 mW         116.3 mW
Sequential                      45.2 mW          19.8 mW
Clock network                   18.6 mW          13.0 mW
Combinational                   9.7 mW           8.7 mW
Macros (Liberty and limits)     74.7 mW          74.8 mW
Leakage                         1.4 mW           1.5 mW
Clock gates (RTL, layout)       4, 4             347, 2,080
Gated flip-flops                0                22,750 of 33,293 (68%)
Synthesized cells               126,801          82,270
Placed cells                    145,391          100,837
Cell area                       22,724.1 um2     19,491.4 um2
Die area                        45,458.7 um2     38,495.4 um2
Wire length                     981,951 um       836,472 um
Setup, func SS                  +43.5 ps         +51.6 ps
Setup, capture SS               +30.2 ps         +38.9 ps
Hold, func FF                   +9.7 ps          +8.7 ps
Hold, capture FF                +8.5 ps          +8.7 ps
Hold, func SS                   +32.3 ps         +27.6 ps
Gate enable setup SS, hold FF   +639.4, +59.7    +191.5, +58.8
Clock-pin slew at typical       27.2 ps          36.0 ps
Clock-tree insertion, skew      296.8, 10.9 ps   296.9, 20.9 ps
Static IR drop                  1.54%            1.67%
DRC stock-class markers         47,665           42,636
Coverage, lines and branches    98.75%, 97.50%   98.75%, 97.47%
Mutants, all and control        28/30, 18/20     29/30, 18/20
==============================  ===============  ===============

The clock gates count both controllers' two gates. The gate enable row is
the worst setup at SS and hold at FF at any gate's enable or test enable;
in release 1.0.1 both are the controllers' own gates, in release 1.1 the
setup is a store slot's enable and the hold still a controller's gate.

What moved and why
------------------

Power fell by 31.9 mW, 15% under the goal's 126 mW: the 22,750 gated
flip-flops are clocked only in the cycles that write them (1.46% of cycles
for a store slot on the parent link, 0 on the others), which took 25.4 mW
out of the sequential power, and the clock network lost the leaf wires to
them, less what the 2,076 gates and the tree above them draw. The hold
multiplexers went with the enables, so the synthesized and placed cells,
the cell area and the wire length fell, and the outline was derived again
at 53%.

Setup at SS rose by 8.1 ps (func) and 8.7 ps (capture). The worst paths are
still link inputs into their pin registers, now ``link4_rx_data[38]``
(release 1.0.1: ``link5_rx_data[20]``); the path itself was not read
further. Functional hold at SS fell 4.7 ps and at FF 1.0 ps, to paths that
the ECO's hold repair leaves at its target: the worst at FF is a scan path
between two store slots of link 2 (``store[1063]`` to ``store[205]``), at
SS a scan path in link 2's transmit port. The skew rose to 20.9 ps: the gated sinks
spread over 20.9 ps and the ungated ones over 16.5 ps (release 1.0.1: 10.9
ps over all), which we take to be the tree builder balancing the gate copies, of at most 17
flip-flops each, less closely than its own leaf buffers. The clock-gating setup
slack is that of the store slots' enables, from the link's state register
through the push logic, with the gate's clock 30 to 40 ps ahead of its
flip-flops. The IR drop rose by 0.13 points on a smaller grid with the
same macro power.

Not run here: the release run (``make signoff`` on a clean clone with
``--release``), which compares against this record.
