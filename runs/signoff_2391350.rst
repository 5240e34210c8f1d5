Release run of 1.1, commit 2391350
==================================

``make signoff SIGNOFF_CORES=8`` ran once on a clean clone of main at
commit 2391350, with the locked limits beside it and ``build/`` a link to
an empty folder, from 10:15 to 12:40. ``signoff/pending`` is empty, so the
Makefile ran the sign-off with its release bars: ``signoff run
signoff/cru.toml -j 8 --release``, under which nothing may be open. It
synthesized the RTL and built the layout to GDS in 21 minutes on 4
threads, ran every own check and its fault case in 32 minutes, and ran the
whole sign-off in 90 minutes 53 seconds. The wall time was 2 hours 24
minutes 21 seconds (``/usr/bin/time``), with up to 13.0 GB in one process.
It ended in **SIGNOFF PASS**, and the report says ``release: true``.

Commit 2391350 has the layout inputs of commit e3b676f, on which the record
run was made (runs/signoff_2d01f82.rst); the commits between them changed
checks, records and documents. The clone's routed DEF is byte for byte
that of the record run's layout in the project folder.

Verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 72 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  crossings    10 of 10 items passed, 314 s
    PASS  equiv        6 of 6 items passed, 494 s
    PASS  grid         7 of 7 items passed, 501 s
    PASS  lvs          7 of 7 items passed, 974 s
    PASS  rtl          6 of 6 items passed, 1211 s
    PASS  coverage     3 of 3 items passed, 1964 s
    PASS  macros       11 of 11 items passed, 2142 s
    PASS  bench        18 of 18 items passed, 2154 s
    PASS  parasitics   3 of 3 items passed, 2206 s
    PASS  electrical   19 of 19 items passed, 2207 s
    PASS  slack        75 of 75 items passed, 2215 s
    PASS  corners      14 of 14 items passed, 2215 s
    PASS  power        5 of 5 items passed, 2291 s
    PASS  gatesim      24 of 24 items passed, 2428 s
    PASS  drc          3 of 3 items passed, 2482 s
    PASS  routing      6 of 6 items passed, 2543 s
    PASS  ir           2 of 2 items passed, 2636 s
    PASS  mutants      2 of 2 items passed, 2730 s
    PASS  exceptions   3 of 3 items passed, 5450 s
    PASS  clocks       27 of 27 items passed, 5451 s
    PASS  constrained  26 of 26 items passed, 5453 s
    PASS  sdc          32 of 32 items passed, 5453 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 17 figures with runs/signoff.csv as the 2d01f82
run wrote it, and every one equals its record: worst setup 0.038876 ns,
worst hold 0.008724 ns, power 116.35 mW, cell area 19,491 um2, die area
38,495 um2, core area 37,629 um2, wire length 836,472 um, synthesized
cells 82,270, timed endpoints 211,697, exceptions 26 over 952 endpoints,
outline 1.5994, and the bench figures (68,013 Mb/s up and down, down path
6 cycles). The goals passed: power 116.35 mW against at most 126, die area
38,495 against at most 45,460 um2, outline 1.5994 within 1.5968 to
1.6032, throughput and down latency. The lock check found the 10 locked
files unchanged and no pending row.

Own checks
----------

Every own check passed on the routed layout, each with its fault case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - die 155.142 by 248.130 um, the derived outline; pins, macros, grid, bands and chains by query
   * - clock tree (one session a mode and corner)
     - worst insertion 296.9 ps, worst skew 20.9 ps, 2,076 functional gates
   * - scan enable
     - latest arrival 1,327.7 ps at 35,343 pins, the 2,076 gates' test enables among them, against the capture window of 2,647 ps
   * - scan shift
     - 96 chains, 33,263 flip-flops, longest 350, 0 failing
   * - four-state reset
     - 0 unknown outputs on the RTL and the routed netlist
   * - SLVT share
     - 5.2% (5,284 of 100,837 cells)
   * - down latency
     - 6 tree cycles
   * - mutant proofs
     - 99 and 105 proved (105 on its two neighbours' assumptions), with the model of the clock gate
   * - pulse width
     - controller outputs at worst 48.7%, domains' flip-flops 47.4% and gated flip-flops 47.5% (``clk_tree``, capture, SS); fault case fails
   * - fault cases
     - every check failed on its planted fault

Figures
-------

The layout is the record run's, so every sign-off figure equals those of
runs/signoff_2d01f82.rst, which gives them against release 1.0.1 with the
reasons for each move: setup at SS +38.9 ps (capture, the link input
``link4_rx_data[38]``) and +51.6 ps (func); hold +8.7 ps at FF and +27.6
ps in func at SS; power 116.3 mW on the workload (macros 74.8, sequential
19.8, clock network 13.0, combinational 8.7, leakage 1.5); 82,270
synthesized and 100,837 placed cells; static drop 1.67%; no DRC marker
beyond the 42,636 in classes that stock blocks break; LVS 7 of 7;
coverage 98.75% of lines and 97.47% of branches; mutants 29 of 30 and 18
of 20.

Hand-off on this layout
-----------------------

In the same clone, after the sign-off, ``make handoff handoff-trial
check-handoff-readback-fault`` passed in 9 minutes 3 seconds: every view
(GDS, netlist, abstract, a timing model and parasitics for each of three
corners, constraints for each of three modes); the views read back at
each corner (model against routed block within 0.47 ps); the mode
constraints read back into the routed block at both corners (6 of 6
sessions, 0 of 33,303 register clock pins reached by no clock in each of
the 12 readings); the controllers' testbench on the routed netlist (5
runs, the ``scan_en`` violation caught); the trial top at both corners;
and the read-back's fault cases failing as they must.

What was not run or not checked
-------------------------------

The DRC deck ran on the windows that the command draws, not on the whole
die. The macros have typical views only, so every slack through them is
an estimate, and they are black boxes in DRC and LVS. The kit has no
antenna rules for the command. The crossings check does not search shift
mode and leaves Gray coding and data stability to the bench. The
equivalence check compares with ``scan_en`` at 0 and leaves the scan
outputs out; the scan shift check covers the chains.
