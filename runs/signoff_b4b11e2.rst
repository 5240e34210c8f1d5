Sign-off run to renew the record on the first gated layout, commit b4b11e2
==========================================================================

What was run
------------

``signoff run signoff/cru.toml -j 8 --record`` in the project folder at
commit b4b11e2, on the layout that ``make gds`` built from the layout inputs
of commit c3f96f7 (runs/gated_tree_1faaecc.rst), with the locked limits
beside it. It took 86 minutes and ended in **SIGNOFF FAIL**: 27 checks
passed, ``clocks`` failed, and the record check wrote 17 figures to
runs/signoff.csv without comparing them. That file was not committed from
this run.

The failure
-----------

::

    FAIL  clocks       24 of 27 items passed, 5145 s
        fail slew/func/TT: 75.452 ps (at most 60), gen_link[5].u_rx.u_down_fifo.store[1055]$_DFF_P_/CLK; 227 of 33293 pins over
        fail slew/shift/TT: 75.452 ps (at most 60), ...; 227 of 33293 pins over
        fail slew/capture/TT: 75.452 ps (at most 60), ...; 227 of 33293 pins over

The limit is the sign-off's clock-pin slew at typical for ASAP7, 60 ps
(release 1.0.1: 27.2 ps). All 227 pins hang on 12 gate copies, each an
ICGx3 driving 21 to 30 flip-flops: the k-means clustering of the tree stage
had aimed at 17 a copy but left clusters unequal. The clusters' spread was
the other half of the cause: halving each gate's flip-flops by count alone
still gave some clusters of 16 over 80 um (half perimeter), because a
slot's flip-flops lie scattered over its FIFO's region.

The fix (flow/cts.tcl, commit after this record): the flip-flops of a gate
are halved along the longer side of their box until each cluster holds at
most 17 and spans at most 40 um, and every copy is an ICGx5. At the tree
stage, on the placement's parasitic estimate at typical, the worst clock
slew at a flip-flop fell from 88.3 ps (k-means, ICGx3; 75.5 ps in this
sign-off run after routing) to 60.9 ps (halving by count, ICGx5) and to
40.4 ps (halving by count and span, ICGx5), with 2,076 gates in place of
1,388. The latest tree-domain sink at the tree stage moved from 300.7 to
292.6 ps.

Figures of this run
-------------------

Everything else passed. Against the release run of 1.0.1
(runs/signoff_4ee94e3.rst):

==============================  ===============  ===============
Figure                          Release 1.0.1    This run
==============================  ===============  ===============
Power on the workload           148.2 mW         113.9 mW
Sequential                      45.2 mW          19.8 mW
Clock network                   18.6 mW          10.8 mW
Combinational                   9.7 mW           8.6 mW
Macros (Liberty and limits)     74.7 mW          74.8 mW
Leakage                         1.4 mW           1.4 mW
Synthesized cells               126,801          82,270
Placed cells                    145,391          101,114
Cell area                       22,724.1 um2     19,279.3 um2
Die area                        45,458.7 um2     38,495.4 um2
Setup, func SS                  +43.5 ps         +46.5 ps
Setup, capture SS               +30.2 ps         +34.9 ps
Hold, func and capture FF       +9.7, +8.5 ps    +8.3, +8.3 ps
Hold, func SS                   +32.3 ps         +27.9 ps
Clock-pin slew at typical       27.2 ps          75.5 ps (failed)
Static IR drop                  1.54%            1.67%
Coverage, lines and branches    98.75%, 97.50%   98.75%, 97.47%
Mutants, all and control        28/30, 18/20     29/30, 18/20
==============================  ===============  ===============

The power goal (at most 126 mW) passed among the goals.
