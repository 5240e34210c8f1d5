Proofs of the surviving mutants, commit dce89f4
===============================================

Three mutants of the sign-off's draw, 29, 99 and 104, survived every bench
run and had been reasoned to change no port. ``make prove-mutants`` now
compares the RTL with a patched copy from reset, by a bounded search for a
difference at the ports and k-induction in the open formal tools
(tb/README.rst, under Proofs of surviving mutants). The equivalence checker
was tried first on mutant 99 and did not decide it (tools/README.rst).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 29
     - ``cru_down.sv`` line 622, link 1's room flag for more than 19 words inverted in operation
     - difference at the ports in cycle 4, so the reasoning was wrong
   * - 99
     - ``cru_down_fifo.sv`` line 87, link 4's down FIFO write step without its reset
     - proved at ``cru_down_fifo``, search to cycle 11 and induction
   * - 104
     - ``cru_link_rx.sv`` line 260, link 4's snoop valid flag stuck at 1
     - proved in two parts at ``cru_link_rx`` and ``cru_align``, search to cycles 39 and 7, under three stated assumptions of which two are not proved

Lines of the runs on commit dce89f4::

    LEMMA reset_pulse PASS: the tree reset reaches its registers for at least two edges each time (0 s)
    MUTANT 99 PASS: proved by induction, no difference in the bounded search to cycle 11
    MUTANT 104 PASS: proved by induction, no difference in the bounded search to cycle 7
    MUTANT 29 FAIL: difference at the ports in cycle 4 (mutant_29, ...)

The trace for mutant 29 has link 1 at 39 credits and link 0's down FIFO
offering a header of class 24 and length 19 routed to link 1. The design
admits it in the next cycle and the mutant holds it. ``down_block`` now
ends with one down packet of every length from 0 to 32 to each link and to
the cores, 64 cycles apart. It passes on the design and failed on the
mutant with the length-19 packet to link 1 missing. A run of the sign-off's
mutant check in a separate folder with the new bench caught 29 by
``test=down_block``, and 99, 104, 20 and 21 survived. Mutant 29 now stands
among the cases of ``make prove-mutants-fault``, which must each end in a
difference. That target also failed the reset proof on a synchronizer
whose second stage has no asynchronous set, as it must.

The survivors run took 52 s and the fault cases 3 minutes 52 seconds.
