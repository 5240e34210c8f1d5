Release run of 1.0.1, commit 4ee94e3
====================================

``make signoff SIGNOFF_CORES=8`` ran once on a clean clone of main at
commit 4ee94e3, with the locked limits beside it and ``build/`` a link to
an empty folder, from 23:36 to 02:24. ``signoff/pending`` is empty, so the
Makefile ran the sign-off with its release bars: ``signoff run
signoff/cru.toml -j 8 --release``, under which nothing may be open. It
synthesized the RTL and built the layout to GDS in 24 minutes on 4
threads, ran every own check and its fault case in 35 minutes, and ran the
whole sign-off in 1 hour 47 minutes 36 seconds. The wall time was 2 hours
48 minutes (``/usr/bin/time``), with up to 24.5 GB in one process. It
ended in **SIGNOFF PASS**, and the report says ``release: true``.

Commit 4ee94e3 differs from the layout inputs of the record run
(runs/signoff_c6bed70.rst, layout of commit 9d86f87) in the ECO stage
alone: setup is repaired to a 40 ps margin, and the register port's inputs
to 10 ps more hold than the rest (runs/eco_hold_margin_9d86f87.rst). The
clone's routed DEF is byte for byte that of ``make gds`` at 4ee94e3 in the
project folder.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  design       14 of 14 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  bench        18 of 18 items passed, 585 s
    PASS  crossings    10 of 10 items passed, 601 s
    PASS  coverage     3 of 3 items passed, 1008 s
    PASS  rtl          6 of 6 items passed, 1500 s
    PASS  placement    4 of 4 items passed, 1605 s
    PASS  gatesim      24 of 24 items passed, 1876 s
    PASS  drc          3 of 3 items passed, 2115 s
    PASS  mutants      2 of 2 items passed, 2317 s
    PASS  grid         7 of 7 items passed, 2342 s
    PASS  lvs          7 of 7 items passed, 2480 s
    PASS  macros       11 of 11 items passed, 2484 s
    PASS  electrical   19 of 19 items passed, 2530 s
    PASS  parasitics   3 of 3 items passed, 2532 s
    PASS  slack        75 of 75 items passed, 2545 s
    PASS  corners      14 of 14 items passed, 2545 s
    PASS  power        5 of 5 items passed, 2726 s
    PASS  ir           2 of 2 items passed, 5822 s
    PASS  routing      6 of 6 items passed, 6357 s
    PASS  exceptions   3 of 3 items passed, 6451 s
    PASS  clocks       27 of 27 items passed, 6453 s
    PASS  constrained  26 of 26 items passed, 6454 s
    PASS  sdc          32 of 32 items passed, 6455 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 17 figures with runs/signoff.csv as the c6bed70
run wrote it, each within its 2% (for a slack, 2% of the 941 ps period):
worst setup 0.03019 against 0.030046 ns, worst hold 0.008515 against
0.005103 ns, cell area 22,724.1 against 22,690.5 um2, wire length 981,951
against 981,341 um, power 148.21 against 148.01 mW; exceptions (26),
timed endpoints (203,393), synthesized cells (126,801), the outline and
the bench figures equal.

Own checks
----------

Every own check passed on the routed layout, each with its fault case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - die 168.534 by 269.730 um, the fixed outline; utilization as sized 0.530, as placed 0.554
   * - clock tree (one session a mode and corner)
     - worst insertion 296.8 ps, worst skew 10.9 ps
   * - scan enable
     - latest arrival 1,191.6 ps at 33,267 pins, against the capture window of 2,647 ps
   * - scan shift
     - 96 chains, 33,263 flip-flops, longest 350, 0 failing
   * - four-state reset
     - 0 unknown outputs on the RTL and the routed netlist
   * - SLVT share
     - 3.1% (4,501 of 145,391 cells)
   * - down latency
     - 6 tree cycles
   * - mutant proofs
     - 99 and 104 proved, the reset rule proved
   * - pulse width
     - controller outputs at worst 48.6% (capture, SS, controller B), domains' flip-flops at worst 47.5% (``clk_tree``, capture, SS); fault case fails
   * - fault cases
     - every check failed on its planted fault

The SLVT share rose from 2.5% because the ECO's setup repair swapped 62
cells to a lower threshold voltage and inserted 310 buffers.

Sign-off figures against release 1.0 and the record run
-------------------------------------------------------

Worst slack per mode and corner, in ps, from the sign-off's timing sessions
(one mode and corner a session), with the flow's final stage on the same
layout beside it:

=======  ======  ===========  ===============  ==========  ==============  ====================  =============
Mode     Corner  Setup, flow  Setup, sign-off  Hold, flow  Hold, sign-off  Record run (c6bed70)  Release 1.0
                                                                           setup / hold          setup / hold
=======  ======  ===========  ===============  ==========  ==============  ====================  =============
func     SS      +41.9        +43.5            +32.6       +32.3           +40.5 / +28.4         +47.6 / +30.6
func     FF      +174.9       +173.7           +10.0       +9.7            +173.6 / +7.7         - / +8.9
shift    SS      +398.2       +399.7           +32.6       +32.3           +399.6 / +32.3        -
shift    FF      +671.7       +674.1           +10.0       +9.7            +672.7 / +9.7         -
capture  SS      +28.7        +30.2            +32.6       +32.3           +30.0 / +24.1         +33.8 / -
capture  FF      +167.7       +166.3           +9.6        +8.5            +166.3 / +5.1         - / +8.6
=======  ======  ===========  ===============  ==========  ==============  ====================  =============

Flow and sign-off agree within 2.4 ps on setup and 1.1 ps on hold in every
mode and corner. Against release 1.0 ("-" where its record gives no
figure for that mode and corner):

- Functional setup at SS, +43.5 ps (release 1.0 +47.6, record run +40.5):
  the adder path of the record run is repaired, and the worst is now the
  link input ``link5_rx_data[20]`` into ``gen_link[5].u_rx.pin_data[20]``,
  a port buffer and the hold buffers of the repair at global routing.
  Still 4.1 ps under release 1.0.
- Capture setup at SS, +30.2 ps (release 1.0 +33.8): the same link input.
  The ECO's setup repair found no move on it (runs/eco_hold_margin_9d86f87.rst).
  Still 3.6 ps under release 1.0.
- Capture hold at FF, +8.5 ps (release 1.0 +8.6, record run +5.1): the
  register port's ``reg_wdata[22]`` now has its hold buffer, and the worst
  is the stream input ``axis_in_tdata[30]`` into ``u_inject.in_data[30]``,
  0.08 ps under release 1.0 (8.515 against 8.592 ps).
- Functional hold at FF, +9.7 ps (release 1.0 +8.9), and at SS +32.3 ps
  (+30.6): both above release 1.0.

The two setup figures at SS on the link inputs are the margins that
release 1.0.1 still gives up against release 1.0; both are met. The link
input's budget leaves one window for setup at SS and hold at FF, and the
hold repair at global routing (5 ps of margin on estimated parasitics)
placed these inputs nearer the setup side of it than on the release 1.0
layout.

Shift hold at FF between the domains, from the sign-off's shift sessions
(the worst path at each endpoint whose launching and capturing flip-flops
lie in different domains, the domains taken from the functional session's
clock sinks): +23.2 ps from the tree domain into the stream domain (the
injection buffer's read-reset synchroniser), +60.1 ps from the stream
domain into the tree domain, +79.1 ps from the register domain into the
tree domain and +111.7 ps from the tree domain into the register domain.
At SS the same kinds give +65.4 ps at worst. The worst shift hold of all
is +9.7 ps at FF, a scan hop inside the tree domain.

Other figures: static drop 1.54% (10.76 mV) on the worst rail; power on the
workload 148.2 mW; DRC no marker beyond the 47,665 in classes that stock
blocks break; LVS 7 of 7; electrical 19 of 19; coverage 98.75% of lines
and 97.50% of branches; mutants 28 of 30 and 18 of 20 (survivors 20, 21,
99, 104); gate-level simulation 24 of 24; up and down throughput 68,013
Mb/s; down path 6 cycles; placed cells 145,391, cell area 22,724.1 um2;
synthesized cells 126,801.

Hand-off on this layout
-----------------------

In the project folder, on the byte-identical layout of 4ee94e3 (commit
a8c3598, whose hand-off inputs are those of 4ee94e3), ``make handoff
handoff-trial check-handoff-readback-fault`` passed in 10 min 30 s: the
read-back of each mode at both corners (6 of 6 sessions, 52 figures
against the final stage, largest difference 0.05 ps, 0 of 33,303 register
clock pins reached by no clock in each of the 12 readings), the
controllers' testbench on the routed netlist (5 runs, the ``scan_en``
violation caught), the trial top at both corners, and the read-back's
fault cases failing. The clock table gives ``clk_tree`` at SS a mean of
252.1 ps, 246.6 to 257.5 ps over 32,475 flip-flops (skew 10.8 ps), and
the clock-tree check 10.9 ps. ``make report-macro-slack`` and its fault
case on the same layout gave the macro table of the integration notes.

What was not run or not checked
-------------------------------

The DRC deck ran on the windows that the command draws, not on the whole
die. The macros have typical views only, so every slack through them is
an estimate, and they are black boxes in DRC and LVS. The kit has no
antenna rules for the command. The crossings check does not search shift
mode and leaves Gray coding and data stability to the bench. The hand-off
ran in the project folder on the same layout, not inside this run.
