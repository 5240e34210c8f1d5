Record run of release 1.1.1, layout of commit 19917ff
=====================================================

Release 1.1.1 mends three defects of release 1.1 in the RTL (commits
815e9b3, b5d6f61, 3c95c71) and a flush fault that the review of those
mends found (bf35785). Every change of RTL, constraints and flow went into
one layout, built by ``make gds`` in the project folder from the layout
inputs of commit 19917ff, and the whole sign-off ran once on it with the
locked limits: ``signoff run signoff/cru.toml -j 10 --record --out
build/signoff/cru``, from 00:44 to 02:19. The project's own checks ran
beside it with their fault cases, in the order of ``make signoff``. It ended
in **SIGNOFF PASS**, 28 checks, record N/A as the run that writes it. It
renews runs/signoff.csv, because the repairs and the new outline move the
main figures on purpose (setup 0.038876 to 0.028338 ns, hold 0.008724 to
0.00859 ns, power 116.35 to 117.42 mW, synthesized cells 82,270 to 85,191,
cell area 19,491 to 19,969 um2, die 38,495 to 38,976 um2, wire length
836,472 to 866,770 um, timed endpoints 211,697 to 213,570; exceptions 26
over 952 endpoints unchanged). The release run with ``--release`` against
that record was not run.

Layout runs that decided something
----------------------------------

The first layout of the repairs (commit 4f10dd2, before the flush fix)
reached GDS with the flow's final figures below, and its own checks showed
that the four-state reset check had lost its fault case and that the
routed netlist's register outputs came out unknown at power-up (mended in
dce2e69 and a738d2a, see the commit messages).

The layout of e140665 (with the flush fix) stopped at global routing,
setup missed by 71.1 ps::

    func  slow  clk_noc  -46.1 ps   u_inject.in_data[55] from axis_in_tdata[55], 12 hold buffers
    shift slow  scan_clk hold -417.8 ps
    CTS-0901  Latency 370.0 - 2280.1 ps, skew 1910.2 ps, largest slew at a register 7160.2 ps

Synthesis had mapped the stream controller's output OR as a NAND into a
NAND, so the tree stage took the first NAND's 2-pin output as the stream
domain's root and hung its 681 sinks on one leaf buffer. The tree stage and
the clock-tree check now follow such a gate to the mux output (11e561b,
b8fdc66): stream latency 116 to 120 ps, skew 3.3 ps, and global routing at
+34.7 ps.

That layout (11e561b) went to GDS, but CI's floorplan check failed on it:
the synthesized cells, scan swap and macros took 0.5365 of the core of
release 1.1, outside 0.53 +- 0.005. The floorplan stage's own derivation
gave the outline of 19917ff (2,850 sites by 917 rows, 0.5299), and the
layout was built again from the floorplan.

Verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 564 s
    PASS  crossings    10 of 10 items passed, 622 s
    PASS  bench        18 of 18 items passed, 651 s
    PASS  rtl          6 of 6 items passed, 1292 s
    PASS  coverage     3 of 3 items passed, 1860 s
    PASS  gatesim      24 of 24 items passed, 1888 s
    PASS  macros       11 of 11 items passed, 1893 s
    PASS  drc          3 of 3 items passed, 1900 s
            note: 45543 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2075 s
            note: survivor 21 (all): rtl/cru_occ.sv:65: u_occ_noc.test_clk inverted
            note: survivor 94 (control): rtl/cru_align.sv:263: '(cand_first & second_rest) == '0' stuck at 1
    PASS  power        5 of 5 items passed, 2197 s
    PASS  electrical   19 of 19 items passed, 2266 s
    PASS  parasitics   3 of 3 items passed, 2269 s
    PASS  corners      14 of 14 items passed, 2276 s
    PASS  slack        81 of 81 items passed, 2278 s
    PASS  ir           2 of 2 items passed, 2442 s
    PASS  routing      6 of 6 items passed, 5036 s
    PASS  exceptions   3 of 3 items passed, 5719 s
    PASS  clocks       27 of 27 items passed, 5721 s
    PASS  constrained  26 of 26 items passed, 5722 s
    PASS  sdc          32 of 32 items passed, 5722 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power on the workload 117.4 mW (macros 74.7, sequential 19.9, clock 13.6,
combinational 9.3, leakage 1.5); coverage 98.91% of lines and 97.87% of
branches; clock-pin slew at typical 33.5 ps.

Figures from the sessions
-------------------------

Worst slack per mode and corner, from the sign-off sessions' path tables:

=======  ======  ========================  =========================
Mode     Corner  Setup (ps)                Hold (ps)
=======  ======  ========================  =========================
func     SS      +41.5 (link2 rx data 61)  +24.9
func     FF      +168.9                    +8.6 (scan into a skid slot)
capture  SS      +28.3 (link2 rx data 61)  +24.9
capture  FF      +161.9                    +8.6
shift    SS      +668.2                    +24.9
shift    FF      +777.7                    +8.6
=======  ======  ========================  =========================

Against release 1.1 (+38.9 ps and +8.7 ps) worst setup fell by 10.6 ps,
on a link input register, and worst hold by 0.1 ps. The flow's final stage
read +29.5 ps and +8.4 ps. Static drop 1.64% on VDD and 1.68% on VSS.
Synthesis gave 85,191 cells (82,270 in release 1.1); the layout has
105,827 cells, 7.0% SLVT, and no router marker.

Hand-off on this layout
-----------------------

``make handoff handoff-trial check-handoff-readback-fault`` in the project
folder: the views were built and read back (6 of 6 sessions, 0 of 33,449
register clock pins reached by no clock in each reading), the trial top
passed at both corners, and the read-back's fault cases failed as they
must. The controllers' run on the routed netlist first stopped on the
two-level stream mux (428e077 mends its probe) and then passed 5 of 5 runs
with the ``scan_en`` violation caught.

What was not run or not checked
-------------------------------

The release run. The
bench was not run in the four-state simulator at the gate level beyond the
sign-off's gatesim and the controllers' netlist run.

Own checks
----------

The own checks ran on the routed layout beside the sign-off, each with its
fault case. All passed but one fault case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - die 156.060 by 249.750 um, the derived outline; 0.5299 as sized, 0.5514 as placed; pins, macros, grid, bands and chains by query
   * - clock tree (one session a mode and corner)
     - worst insertion 300.3 ps, worst skew 23.4 ps, 2,330 functional gates
   * - scan enable
     - latest arrival 1,292.8 ps at 35,737 pins, the 2,330 gates' test enables among them (at most 1,119.5 ps), against the window of 2,647 ps
   * - scan shift
     - 96 chains, 33,403 flip-flops, longest 351, 0 failing
   * - four-state reset
     - 0 unknown outputs on the RTL and the routed netlist, the registered reset stages started asserted; fault case caught (6 links' ``tx_valid``)
   * - one-domain reset
     - every register outside the synchronizers equal at 184 of 184 edges; the asynchronous assertion caught at 176 of 184
   * - two passes at 5 and 6 leaves
     - 65.50 cycles a packet at both, to the parent and at the root
   * - SLVT share
     - 7.0% (7,360 of 105,827 cells)
   * - down latency
     - 6 tree cycles
   * - mutant proofs
     - 99 and 105 proved (105 on its two neighbours' assumptions), the reset pulse lemma with the two registered stages
   * - pulse width
     - controller outputs at worst 48.5% (``clk_noc``, func, SS), flip-flops 47.5% and gated flip-flops 47.5% (``clk_tree``, capture, SS)
   * - fault cases
     - every check failed on its planted fault, except the pulse-width fault as planted (a weak OR in controller B with 5 fF more load), under which the stream root's low phase was still 48.8%; with 40 fF (commit b830fc4) it is 43.8% and the check fails, as it must
