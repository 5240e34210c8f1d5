Clock tree with the functional clock gates, and the first layout of release 1.1
===============================================================================

What was run
------------

The RTL of commit c3b0277 gates the clocks of 343 storage groups (312
down-FIFO store slots and 3 root-FIFO slots of 66 flip-flops, 16 result
queue entries of 73 and 12 skid slots of 66). Synthesis gave 82,280 cells
(release 1.0.1: 126,811), and the floorplan and placement ran on the outline
derived for it (commit c0c889e). Five variants of the tree stage then ran on
copies of that placement, each by hand into a folder of its own, 8 threads;
the figures are the clock arrivals at the tree domain's flip-flops in
functional mode at SS, on the placement's parasitic estimate, from the clock
port through the controller (release 1.0.1's tree stage read 284 to 291 ps
this way, and its routed clock-tree check 296.8 ps worst).

Placement put each slot's flip-flops along its FIFO's bit columns, not
together: the gated nets had a half perimeter of 88 um at the median and
109 um at the 90th percentile. A trial that piled each slot's flip-flops on
their centre and ran the placer again from there ended at 87 um, with
-63 ps of functional setup where the first placement had none, so the
placement was left as it was.

=====================================================  =============  =============  ========================
Tree stage                                             Ungated (ps)   Gated (ps)     Other
=====================================================  =============  =============  ========================
a: roots only, gates free to be resized and copied     (tree 197 to 311, skew 114)   400 ps clock slew at a flip-flop, no copy made
b: roots only, gates as in the RTL (ICGx1, RVT)        (tree 577 to 703, skew 126)   1,216 ps clock slew
c: roots and every gate's net listed                   257 to 269     358 to 411     each gate a tree of its own, not balanced
d: no net listed, gates free to be resized             308 to 347     311 to 359     latest 359 ps
f: roots only, each gate copied per 17 flip-flops      271 to 294     266 to 301     1,388 gates, skew 30 ps
=====================================================  =============  =============  ========================

Variant f went into flow/cts.tcl (commit 1faaecc): before the tree is built,
each functional gate's flip-flops are split into clusters of at most 17 by
location (k-means, seeded along the longer side of the group), and each
cluster gets a copy of the gate (ICGx3 in the clock flavour, same clock,
enable and test enable) placed in its middle. The tree builder counts the
delay behind the copies when it balances, so a copy stands where a leaf
buffer would.

The layout
----------

``make gds`` then built the layout through the ECO stage. Global routing
ended without overflow and detailed routing with no marker and no antenna
violation. The flow's final stage, in ps:

========  ======  ===========  ===============  ====================
Mode      Corner  Worst setup  Worst hold       Clock-gating checks
                                                (setup, hold)
========  ======  ===========  ===============  ====================
func      SS      +54.7        +27.7            +351.9, +44.2
func      FF      +176.2       +8.6             +386.4, +21.4
shift     SS      +4,455.2     +27.7            +4,832.6, +81.7
shift     FF      +5,211.8     +8.6             +4,907.0, +35.8
capture   SS      +41.0        +27.7            +291.8, +81.7
capture   FF      +168.7       +8.6             +363.9, +35.8
========  ======  ===========  ===============  ====================

Against the flow's final stage of release 1.0.1 (runs/signoff_4ee94e3.rst),
functional setup at SS rose from +41.9 to +54.7 ps and capture setup at SS
from +28.7 to +41.0 ps; the ECO's hold repair added 429 and 35 buffers. The
block has 101,114 placed cells (145,391), 19,279.3 um2 of cell area
(22,724.1; sign-off figures, runs/signoff_b4b11e2.rst), 4.6% SLVT, and
1,388 functional gates.

The own checks on this layout (the scripts of commit 54d1cdc): clock tree
302.1 ps worst insertion and 30.8 ps worst skew (shift, SS), gated sinks
233.1 to 263.9 ps and ungated 236.7 to 259.1 ps in func at SS; pulse width
47.5% at worst at gated sinks (capture, SS); ``scan_en`` reaches its 34,655
pins by 1,400.6 ps, the 1,388 gates' test enables by 1,371.3 ps, against a
2,647 ps window; scan shift through 96 chains of at most 350 flip-flops on
the routed netlist; the four-state reset check on the routed netlist with
no unknown output. A partial sign-off (``--only
power,equiv,size,slack,clocks,electrical``) passed size, equivalence,
electrical, slack and power before it was stopped in its clocks check, to
leave the machine to the run that renews the record.

The whole sign-off of this layout (runs/signoff_b4b11e2.rst) failed on the
clock-pin slew at typical behind 12 of the gate copies, which the tree
stage then mended.
