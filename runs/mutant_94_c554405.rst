Mutant 94 of the sign-off draw, commit c554405
==============================================

Mutant 94 holds the early-start condition of the scheduler at 1
(``rtl/cru_align.sv`` line 263, ``(cand_first & second_rest) == '0``). A
packet that may start early, a two-pass packet or a barrier, can then start
while the second passes of the two-pass packet before it are still due,
although its first group reads a source of those second passes. It survives
every bench run, and neither a test nor a proof was found for it.

Why no test keeps the rules
---------------------------

The first group of a packet is its first ``LEAVES`` contributors in source
order, so a two-pass packet's first group holds links only, and the cores'
source (6) is in its second group whenever the cores contribute. A later
two-pass packet whose first group meets an earlier one's second group
therefore shares an up link with it in the same direction, and route rule 1
(PAITA-CRU interface, Routes) then gives both classes the same contributor
set, whose first groups can't meet the second groups. What remains is a
barrier of at most ``LEAVES`` contributors that include the cores, behind a
two-pass class whose second group is the cores. A barrier reads no data
word, and its header on a source whose second passes are still due is
held by ``header_unpaid`` and taken at ``header_late``, after the last of
those passes, so it leaves the slot line in the same order. The mutant
starts it a few cycles earlier, and no port limit of the interface fixes
that time. The argument was worked at ``LEAVES`` = 4 and reasoned, not
simulated, at 5 and 6.

Runs
----

A scratch copy of the bench, not kept in the project, sent the barrier case
with the mutant applied to a copy of the RTL and logged every word and
credit pulse at the link and ejection ports, in Verilator. Each port's
words agreed in order with those of the RTL in the seven cases below, and
the bench's scoreboard passed every run on both copies.

.. list-table::
   :header-rows: 1

   * - Case
     - Early starts with the mutant
     - Port words against the RTL
   * - A on links 0 to 3 and the cores to parent 5, then a barrier of link 4 and the cores at the root, 20 pairs of 32-word packets
     - 20
     - equal (the mutant ends 128 cycles sooner)
   * - The same with a barrier of the cores alone
     - 20
     - equal
   * - The same with the barrier's parent on link 0
     - 20
     - equal
   * - Random lengths, sources skewed by up to 20 cycles, 40 pairs
     - 32
     - equal
   * - Links held back 300 cycles, so that the injection buffer fills
     - 12
     - equal
   * - One-word packets, 40 pairs
     - 0
     - equal
   * - Rule 1 broken on purpose: a two-pass packet reading link 4 early, three timings
     - 8 to 36
     - equal

With rule 1 broken, the early start frees one link-buffer entry about a
cycle before its second-pass read, and the link refills it only after its
16-cycle credit loop, so nothing was overwritten. A restart that closes a
cut packet on a full link buffer writes its padding without credits, and
could reach such an entry. That case was not tried.

Outcome
-------

The mutant stays a survivor of the draw, at 29 of 30 over all modules and
17 of 20 in control logic, against the sign-off's bars of 26 and 14. A
test that timed the barrier's start, the ``STATUS`` wait count or the
packet rate would catch it, but it would fix a time that the interface
leaves open, so none was written. The bench's ``two_pass`` run now sends
the barrier case, which it had never sent, as a legal traffic step.
