Closing sign-off run, commit d00a48a
====================================

``make signoff SIGNOFF_CORES=5`` ran on a clean clone of commit d00a48a,
with ``build/`` a link to an empty folder, from 02:15 to 06:17. It
synthesized the RTL, built the layout to GDS in 22 minutes on 4 threads,
ran the project's own checks on the routed layout in 21 minutes and then
the whole sign-off, ``signoff run signoff/cru.toml -j 5``, in 3 hours 21 minutes.
The wall time was 4 hours 2 minutes (``/usr/bin/time``) and the largest process held 24.7 GB (the
sign-off command's own). Commit d00a48a differs from the layout of commit
c40fc80 in no file that the layout reads but the floorplan script, which
now builds the fixed outline instead of sizing it, and the layout came out
with the same figures.

Verdict::

    PASS  slack        75 of 75 items passed, 3794 s
    PASS  electrical   19 of 19 items passed, 3783 s
    PASS  routing      6 of 6 items passed, 7822 s
    PASS  clocks       27 of 27 items passed, 12031 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no copy of
the locked limits beside it. Run in the project's own folder on commit
d7f6c19, whose ``signoff/`` is that of d00a48a, ``--only lock`` passed 2
of 2 items.

Own checks
----------

Every own check passed on the routed layout, each with its fault case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - die 168.534 by 269.730 um, the fixed outline; utilization as sized 0.530
   * - clock tree
     - worst insertion 303.2 ps, worst skew 14.3 ps, every domain, mode and corner
   * - scan enable
     - latest arrival 1,264.0 ps against the capture window of 2,647 ps
   * - scan shift
     - 96 chains, 33,263 flip-flops, longest 350, 0 failing
   * - four-state reset
     - 0 unknown outputs on the RTL and the routed netlist
   * - SLVT share
     - 2.5% (3,661 of 144,358 cells)
   * - down latency
     - 6 tree cycles
   * - mutant proofs
     - 99 and 104 proved, the reset rule proved
   * - fault cases
     - every check failed on its planted fault, mutant 29 and two other changed copies came out as differences

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup
     - +33.8 ps (capture, SS); functional +47.6 ps
   * - Worst hold
     - +8.6 ps (capture, FF); functional +8.9 ps
   * - Static drop, worst rail
     - 1.54% (10.8 mV)
   * - Power on the workload
     - 147.4 mW
   * - Cells, synthesized and placed
     - 127,533 and 144,358
   * - Die area
     - 45,458.7 um2 (goal at most 45,460)
   * - Mutants caught
     - 28 of 30 and 18 of 20 (survivors 20, 21, 99, 104)
   * - Coverage
     - 98.75% of lines, 97.50% of branches
   * - Gate-level simulation
     - 24 of 24
   * - DRC, LVS
     - no marker beyond the 47,040 in stock classes, 7 of 7

Findings of the first full pass
-------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Test or run
     - Result
   * - Hand-off constraints read back once, by hand
     - ``make check-handoff`` (read-back of every mode at the slow and fast corners) and ``make check-handoff-readback-fault``
     - capture failed first, the writer now takes one mode a session, all six sessions pass (runs, Read-back of the hand-off constraints)
   * - Mutants 29, 99 and 104 reasoned, not proved
     - ``make prove-mutants`` and ``make prove-mutants-fault``
     - 99 and 104 proved; 29 changes a port, and ``down_block`` now catches it (runs, Proofs of the surviving mutants)
   * - Mutants 20 and 21 caught only outside the sign-off's check
     - ``make bench-capture`` and ``make occ-tb`` in ``make test``
     - both runs kept, the reason written in the testbench's README
   * - The whole run must be ``make signoff`` on a clean clone of main
     - this run
     - SIGNOFF PASS, own checks all passing, wall time and memory above

What was not checked
--------------------

The DRC deck ran on 92 of the die's 459 windows, as the command draws them.
The macros have typical views only, so every slack through them is an
estimate, and they are black boxes in DRC and LVS. The kit has no antenna
rules for the command. The crossings check does not search shift mode and
leaves Gray coding and data stability to the bench.
