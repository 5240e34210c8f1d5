Down-latency check, commit e6a6587
==================================

In the whole run of ``make signoff`` on a clean clone of commit ebe636f,
stopped later for a newer bench, the project's down-latency check failed
on a passing simulation::

    FIGURE down_latency_cycles 6
    cru_tb: test routes ends at 3927.8 ns, tree cycle 4174
    BENCH PASS
    (one line of the simulator's warning summary)
    make[1]: *** [Makefile:144: check-down-latency] Error 1
    FAIL down_latency (exit 2), not listed in signoff/pending

The check took the last line of the simulator's log as the bench's
verdict, and the simulator now ends its log with a summary of warnings.
The fault case read the same line, so it would have passed on any log. Both
now take the last line that begins with ``BENCH``, and the fault case also
requires ``BENCH FAIL``. On the same layout the check then printed
``FIGURE down_latency_cycles 6`` and passed, and its fault case failed
with "down path took 6 cycles from the parent's pins to the child's, the
bound is 5", as it must.
