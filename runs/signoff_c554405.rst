Release run of 1.1.1, commit c554405
====================================

``make signoff SIGNOFF_CORES=10`` ran once on a clean clone of main at
commit c554405, with the locked limits beside it and ``build/`` a link to
an empty folder, from 03:21 to 05:53. ``signoff/pending`` is empty, so the
Makefile ran the sign-off with its release bars: ``signoff run
signoff/cru.toml -j 10 --release``. It synthesized the RTL and built the
layout to GDS in 20 minutes on 4 threads, ran every own check and its fault
case in 36 minutes, and ran the whole sign-off in 1 hour 36 minutes. The
wall time was 2 hours 32 minutes (``/usr/bin/time``), with up to 12.1 GB in
one process. It ended in **SIGNOFF PASS**, and the report says
``release: true``.

Commit c554405 keeps the layout inputs of the record run
(runs/signoff_19917ff.rst, layout of commit 19917ff); the commits between
change documents, records, the pulse-width fault case and the controllers'
netlist probe. The clone's routed DEF is byte for byte that of the record
run's layout.

Verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  design       14 of 14 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  grid         7 of 7 items passed, 964 s
    PASS  bench        18 of 18 items passed, 1153 s
    PASS  placement    4 of 4 items passed, 1718 s
    PASS  crossings    10 of 10 items passed, 1883 s
    PASS  coverage     3 of 3 items passed, 1970 s
    PASS  rtl          6 of 6 items passed, 1987 s
    PASS  macros       11 of 11 items passed, 2139 s
    PASS  electrical   19 of 19 items passed, 2245 s
    PASS  parasitics   3 of 3 items passed, 2248 s
    PASS  corners      14 of 14 items passed, 2258 s
    PASS  slack        81 of 81 items passed, 2261 s
    PASS  drc          3 of 3 items passed, 2294 s
    PASS  gatesim      24 of 24 items passed, 2301 s
    PASS  power        5 of 5 items passed, 2402 s
    PASS  mutants      2 of 2 items passed, 2556 s
    PASS  ir           2 of 2 items passed, 2681 s
    PASS  routing      6 of 6 items passed, 5163 s
    PASS  exceptions   3 of 3 items passed, 5764 s
    PASS  clocks       27 of 27 items passed, 5766 s
    PASS  constrained  26 of 26 items passed, 5768 s
    PASS  sdc          32 of 32 items passed, 5768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 17 figures with runs/signoff.csv as the
19917ff run wrote it, and each came out equal: worst setup 0.028338 ns,
worst hold 0.00859 ns, power 117.42 mW, cell area 19,969 um2, die 38,976
um2, wire length 866,770 um, synthesized cells 85,191, timed endpoints
213,570, exceptions 26 over 952 endpoints, the outline and the bench
figures. Coverage (98.91% of lines, 97.87% of branches) and mutants (29 of
30, 17 of 20 in control logic) are those of the record run.

Own checks
----------

Every own check passed on the routed layout, each with its fault case,
with the figures of the record run: floorplan 0.5299 as sized and 0.5514
as placed; clock tree 300.3 ps of insertion and 23.4 ps of skew over 2,330
functional gates; scan enable at most 1,292.8 ps at 35,737 pins against
2,647 ps; scan shift through 96 chains (33,403 flip-flops, longest 351);
four-state reset with 0 unknown outputs on the RTL and the routed netlist;
one-domain reset equal at 184 of 184 edges (the asynchronous assertion
caught at 176); two passes at 5 and 6 leaves 65.50 cycles a packet; SLVT
7.0% (7,360 of 105,827 cells); down latency 6; the mutant proofs and their
fault cases; pulse width. Each fault case failed as it must, the pulse-width
one with its 40 fF load.

Not covered
-----------

Main after commit c554405 adds a step to the bench's ``two_pass`` run
(2806433) and records. The sign-off's bench, coverage and mutant groups
ran on that bench in the CI dry run at 4dd4c49 (``make test`` on a clean
clone with an empty HOME, 31 minutes 36 seconds, every step passed) with
the same coverage and mutant figures; the release run did not run it.
