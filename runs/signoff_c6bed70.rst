Sign-off run that renews the record, commit c6bed70 (release 1.0.1 candidate)
==============================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean
clone of main, with the locked limits beside it and ``build/`` a link to an
empty folder. It ended in **SIGNOFF PASS**, every own check passing. It ran
without ``--release``, because the sign-off command refuses ``--record``
together with the release bars ("CI and releases compare figures with the
record; write it in a run of your own"). The release run itself, with
``--release`` against the record below, has not been made.

The run came in two invocations on the same clone and build folder:

1. On commit 3ec955d, from 17:30: synthesis, the layout to GDS, and every
   own check with its fault case passed in 1 h 3 min 39 s; the sign-off then
   stopped at once with SIGNOFF ERROR, since the Makefile had added
   ``--release`` to ``--record``.
2. The clone was fast-forwarded to commit c6bed70, whose Makefile adds
   ``--release`` only to a run without ``--record``; the other changes since
   3ec955d are a macro slack report and documents, none of them an input of
   the layout. ``make signoff`` again, from 19:20: every stage found its
   inputs' content unchanged and was kept, the own checks and their fault
   cases ran again and passed, and ``signoff run signoff/cru.toml -j 8
   --record`` took 1 h 57 min 30 s. The invocation's wall time was 2 h 18
   min 41 s (``/usr/bin/time``), with up to 24.6 GB in one process.

The layout is that of commit 9d86f87: the clone's routed DEF and netlist
are byte for byte those of ``make gds`` of 9d86f87 in the project folder.

Verdict::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        75 of 75 items passed
    PASS  corners      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       27 of 27 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          32 of 32 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical item that failed on the layout of c0e7b72 (``scan_in[59]``
with no port buffer) passes: every port has its buffer.

Renewed record
--------------

The record check wrote these figures to runs/signoff.csv; the others are
unchanged.

====================  ==============  ==============
Figure                Release 1.0     This run
====================  ==============  ==============
exceptions            25              26
timed_endpoints       203,389         203,393
setup_slack_ns        0.033819        0.030046
hold_slack_ns         0.008592        0.005103
synth_cells           127,533         126,801
cell_area_um2         22,556.5        22,690.5
wire_length_um        976,551         981,341
power_mw              147.399         148.012
====================  ==============  ==============

The 26th exception is shift's case analysis on the scan flip-flops' SE
pins. Synthesis reads the functional constraints, which take the macros'
corner factors since commit 31ab4b8, and mapped 732 cells fewer.

Own checks
----------

Every own check passed on the routed layout in both invocations, each with
its fault case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - die 168.534 by 269.730 um, the fixed outline; utilization as sized 0.530, as placed 0.554
   * - clock tree (one session a mode and corner)
     - worst insertion 296.8 ps, worst skew 10.9 ps
   * - scan enable
     - latest arrival 1,190.8 ps at 33,267 pins, against the capture window of 2,647 ps
   * - scan shift
     - 96 chains, 33,263 flip-flops, longest 350, 0 failing
   * - four-state reset
     - 0 unknown outputs on the RTL and the routed netlist
   * - SLVT share
     - 2.5% (3,575 of 145,067 cells)
   * - down latency
     - 6 tree cycles
   * - mutant proofs
     - 99 and 104 proved, the reset rule proved
   * - pulse width
     - controller outputs at worst 48.6% (capture, SS, controller B), domains' flip-flops at worst 47.5% (``clk_tree``, capture, SS); fault case fails
   * - fault cases
     - every check failed on its planted fault

Sign-off figures against release 1.0
------------------------------------

Worst slack per mode and corner, in ps, from the sign-off's timing sessions
(one mode and corner a session), beside the flow's final stage:

=======  ======  ===========  ===============  ==========  ==============  ==================================
Mode     Corner  Setup, flow  Setup, sign-off  Hold, flow  Hold, sign-off  Release 1.0 sign-off, setup / hold
=======  ======  ===========  ===============  ==========  ==============  ==================================
func     SS      +31.1        +40.5            +29.2       +28.4           +47.6 / +30.6
func     FF      +174.9       +173.6           +8.7        +7.7            - / +8.9
shift    SS      +398.2       +399.6           +32.6       +32.3           -
shift    FF      +670.6       +672.7           +10.0       +9.7            -
capture  SS      +28.7        +30.0            +25.0       +24.1           +33.8 / -
capture  FF      +167.7       +166.3           +6.2        +5.1            - / +8.6
=======  ======  ===========  ===============  ==========  ==============  ==================================

Flow and sign-off agree within 9.4 ps on setup and 1.1 ps on hold in every
mode and corner. The worst setup is +30.0 ps (capture, SS) and the worst
hold +5.1 ps (capture, FF): both met, and both less than release 1.0's
(-3.8 and -3.5 ps). The figures that moved:

- Capture setup at SS, +30.0 ps, is the link input ``link5_rx_data[27]``
  into ``gen_link[5].u_rx.pin_data[27]``: the port buffer and five hold
  buffers (four BUFx4 and a BUFx2, 196 ps at SS). The budget of a link
  input leaves one window for setup at SS and hold at FF, and the hold
  repair at global routing (1,352 buffers, 5 ps of margin on estimated
  parasitics) set where in it each input lands. On the routed layout the
  link inputs sit at about 15 ps of hold at FF in capture and shift (flow's
  extraction), against about 9 ps on the c0e7b72 layout (sign-off), whose
  worst capture setup was +43.5 ps on another link input with three hold
  buffers. The window was not widened, and no hold buffer was removed, in
  this run.
- Functional setup at SS, +40.5 ps, is an adder path inside the tree's
  combine node (``a_1[36]`` to ``u_add.s2_total[42]``), whose launching
  flip-flop hangs on a leaf 16 ps later, after common-path credit, than the
  capturing one's.
- Capture hold at FF, +5.1 ps, is ``reg_wdata[22]`` into
  ``u_reg_port.pin_wdata[22]`` as on the c0e7b72 layout (+6.2 ps there),
  with no hold buffer: the flow repairs capture's register port budget
  from the register that capture alone chooses, and the ECO stage's hold
  margin is 0. Functional hold at FF, +7.7 ps, is the same input against
  ``clk_reg``.

Shift hold at FF between the domains, from the sign-off's shift sessions
(the worst path at each endpoint whose launching and capturing flip-flops
lie in different domains, the domains taken from the functional session's
clock sinks): +23.1 ps from the tree domain into the stream domain (the
injection buffer's read-reset synchroniser), +60.2 ps from the stream
domain into the tree domain, +79.3 ps and +111.7 ps between the register
and tree domains. At SS the same kinds give +65.3 ps at worst. The worst
shift hold of all is +9.7 ps at FF, a scan hop inside one domain.

Other figures: static drop 1.54% (10.76 mV) on the worst rail; power on the
workload 148.0 mW; DRC no marker beyond the 47,678 in classes that stock
blocks break; LVS 7 of 7; coverage 98.75% of lines and 97.50% of branches;
mutants 28 of 30 and 18 of 20 (survivors 20, 21, 99, 104); gate-level
simulation 24 of 24; placed cells 145,067.

Hand-off on this layout
-----------------------

In the project folder, on the byte-identical layout of 9d86f87 (commit
f935cfc, whose hand-off inputs are those of c6bed70), ``make handoff
handoff-trial check-handoff-readback-fault`` passed in 653 s: the read-back
of each mode at both corners (6 of 6 sessions, 52 figures against the final
stage, largest difference 0.05 ps, 0 of 33,303 register clock pins reached
by no clock in each of the 12 readings), the controllers' testbench on the
routed netlist (5 runs, the ``scan_en`` violation caught), the trial top at
both corners, and the read-back's three fault cases failing. The clock
table gives ``clk_tree`` at SS a mean of 252.1 ps, 246.6 to 257.5 ps over
32,475 flip-flops (skew 10.8 ps), and the clock-tree check 10.9 ps.
``make report-macro-slack`` (commit f935cfc) gave the macro table of the
integration notes on the same layout.

What was not run or not checked
-------------------------------

The release run (``make signoff`` with ``--release``, which the Makefile
now adds with ``signoff/pending`` empty and no ``--record``) has not been
made. The DRC deck ran on 92 of the die's 459 windows, as the command draws
them. The macros have typical views only, so every slack through them is
an estimate, and they are black boxes in DRC and LVS. The kit has no
antenna rules for the command. The crossings check does not search shift
mode and leaves Gray coding and data stability to the bench.
