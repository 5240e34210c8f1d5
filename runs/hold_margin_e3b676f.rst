Trial of the post-tree hold margin on the layout inputs of commit e3b676f
========================================================================

Question
--------

The worst setup at SS of release 1.1 is a link input into its pin register,
``link4_rx_data[38]`` into ``gen_link[4].u_rx.pin_data[38]`` (capture
+38.9 ps, functional +51.6 ps in runs/signoff_2d01f82.rst). That path is
the input's port buffer behind five hold buffers. Its hold at FF in the same
sign-off run is +23.9 ps (capture) and +31.4 ps (func), against a hold
uncertainty of 8 ps that the slack already holds, so the hold repair left it
about 19 ps past its 5 ps target: more than one hold buffer's delay at SS
(28 ps for a BUFx2). The issue for release 1.1 asked whether a hold repair
that stops nearer its target on the link inputs wins that setup back.

Reading the stages of the record layout, the link inputs got their hold
buffers at the repair after the tree, on placement estimates and with a
margin of 10 ps (``flow/repair_post_cts.tcl``: "the wires to come add some
more"). On an input path the wires to come add delay, and so hold, which
the repair at global routing (margin 5 ps) can only add to, never take
back. At the global route of the record layout the 384 link inputs'
capture hold at FF averaged 14.8 ps.

What was run
------------

Scratch copies outside the project, each into a folder of its own, on 3
threads, from the tree stage's database of the record layout (``make``
at e3b676f, THREADS=8); the project's build was not touched:

A. ``repair_timing -hold -hold_margin 0`` in the stage after the tree, in
   place of 10; then the project's global route, detailed route, fill and
   ECO stages unchanged.
B. the same with a margin of 5; global route only.

A scratch timer script read every link input's worst setup at SS and hold
at FF in func and capture at the global route (each variant) and on the
routed layout (record). No sign-off run, own check or hand-off was run on
either variant.

Results
-------

Flow figures (the stages' ``*.slack.rpt``), in ps:

==========================  ============  ==========  ==========
Figure                      Record        A (0 ps)    B (5 ps)
==========================  ============  ==========  ==========
Hold buffers after the tree 88 + 5,982    88 + 5,086  88 + 5,055
Hold buffers, global route  1,692         1,708       1,666
Link inputs, global route:
worst capture setup SS      +37.7         +46.5       +36.8
mean capture setup SS       +53.3         +65.2       +55.0
mean capture hold FF        +14.8         +10.8       +13.9
Global route overflow       0             1           (not read)
After the ECO:
capture setup SS            +39.3         +45.1       -
func setup SS               +52.3         +57.8       -
worst hold FF (clk_tree)    +9.0          +5.5        -
second worst hold FF        +9.8          +8.3        -
capture hold FF, clk_noc    +10.0         +7.5        -
ECO hold buffers            115           252         -
Router markers after ECO    0             0           -
==========================  ============  ==========  ==========

The worst hold of A is a single scan hop into a transmit skid slot
(``gen_link[0].u_tx.skid[36]``, SI), which the ECO's repair left at its
0 ps margin; the next is +8.3 ps.

Decision
--------

Not taken into release 1.1. Variant A wins 5.8 ps of setup at SS on the
link inputs and 743 hold buffers (7,134 against 7,877 over the
four repairs), and gives up 3.5 ps of the worst hold at
FF, which is the thinner of the two margins. Variant B moved the link
inputs' worst setup at the global route by -0.9 ps and their mean by +1.7
ps. The release run of 1.1 was under way on the
record layout when this trial ended, and the trial was not signed off. A
lower post-tree hold margin, with the macros' hold (the reason for the 10
ps) checked at the global route, is a candidate for the next layout change,
which would need its own sign-off.
