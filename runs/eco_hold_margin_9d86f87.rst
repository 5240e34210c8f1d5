Trials of ECO margins on the layout of commit 9d86f87
=====================================================

What was run
------------

Three variants of the flow's ECO stage (flow/eco.tcl of commit 6cc6c10),
each on its own copy of the fill stage's database and the detailed route's
parasitics of the layout of commit 9d86f87, the layout that
runs/signoff_c6bed70.rst signed off. The scripts were copies outside the
project, run by hand on 4 threads, each into a folder of its own; the
project's build was not touched. The figures are the flow's (extracted
parasitics, one scene per mode and corner, the stage's ``eco.slack.rpt``);
no sign-off run was made on any of these three layouts.

The question was whether the ECO stage wins back the margins that the
1.0.1 layout gave up against release 1.0 at sign-off: functional setup at
SS +40.5 ps (release 1.0 +47.6), capture setup at SS +30.0 (+33.8),
capture hold at FF +5.1 (+8.6) and functional hold at FF +7.7 (+8.9); and
at what cost.

1. **Hold margin 10 ps on every path**: ``repair_timing -hold -hold_margin
   10`` in place of ``-hold_margin 0``.
2. **Register port only**: the stage as it was, then one more hold repair
   with the hold uncertainty of the register domain's clock (``clk_reg`` in
   func, ``scan_clk`` in capture) raised from 8 to 18 ps, and set back to 8
   ps after it.
3. **Setup margin 40 ps and register port**: as 2, with ``repair_timing
   -setup -setup_margin 40`` in place of ``-setup_margin 0``.

Results
-------

Worst slack per mode, corner and clock group, in ps (flow); only the groups
that moved in some variant:

=======  ======  ===========  ===========  ======  ======  ======  ======
Mode     Corner  Group        Check        Stage   1       2       3
                                           as was
=======  ======  ===========  ===========  ======  ======  ======  ======
func     SS      clk_tree     setup        +31.1   +31.1   +31.1   +41.9
capture  SS      clk_tree     setup        +28.7   +27.9   +28.7   +28.7
func     FF      clk_tree     setup        +174.9  +172.8  +174.9  +174.9
capture  FF      clk_tree     setup        +167.7  +165.6  +167.7  +167.7
func     FF      clk_tree     hold         +10.0   +12.8   +10.0   +10.0
func     FF      clk_reg      hold         +8.7    +14.9   +14.9   +14.9
shift    FF      scan_clk     hold         +10.0   +12.8   +10.0   +10.0
capture  FF      clk_tree     hold         +10.0   +12.8   +10.0   +10.0
capture  FF      clk_noc      hold         +9.6    +10.3   +9.6    +9.6
capture  FF      scan_clk     hold         +6.2    +14.9   +14.9   +14.9
=======  ======  ===========  ===========  ======  ======  ======  ======

Cost, against the stage as it was (56 hold buffers, 25 resized cells, 81
cells changed, 22,690.5 um2 of cells):

- 1: 1,673 hold buffers and 134 resized cells; 1,795 cells changed and
  3,570 nets routed again; 22,811.5 um2 (+0.5%).
- 2: 14 more hold buffers and 8 more resized cells; 103 cells changed, 197
  nets routed again; 22,691.8 um2.
- 3: as 2, and the setup repair inserted 310 buffers and resized 64 cells
  (62 of them to another threshold voltage); 1,252 cells changed, 2,502
  nets routed again; 22,724.1 um2 (+0.15%).

Each left 0 routing and 0 antenna violations. The setup repair of 3 found
69 endpoints under the 40 ps margin and left the worst,
``gen_link[5].u_rx.pin_data[27]`` in capture at SS, at +28.7 ps: its path
is the input port's buffer and the hold buffers that the input's hold at
FF needs, and resizing left it where it was.

Decision
--------

Variant 3 went into the flow (commit 4ee94e3): it wins back the functional
setup at SS and the register port's hold at FF in func and capture, leaves
every other slack where it was, and moves the record's figures (worst
setup and hold, cell area) by far less than the 2% that the release run
allows against the record. Variant 1 buys a little more hold on other
paths with 1,673 buffers and gives up 0.8 ps of the worst setup. None of
the three wins back capture's setup at SS on the link input; that needs a
hold repair at global routing that stops nearer its target on the link
inputs, which was not tried.
