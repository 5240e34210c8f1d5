Read-back of the hand-off constraints, commit 3884588
=====================================================

The hand-off SDC files of the three modes had been read back into the
routed block once, by hand, on the layout of commit 415c292. ``make
check-handoff`` now does it for every mode at the slow and fast corners, a
session each, with the routed database and that corner's SPEF. The runs
below are on the layout of commit ebe636f, which ``make`` rebuilt bit for
bit from the later commits (the routed DEF compared equal).

First run
---------

The first version of the read-back failed the capture file at both corners
and passed the other two modes::

    CHECK readback func slow PASS, 0 faults
    CHECK readback func fast PASS, 0 faults
    CHECK readback shift slow PASS, 0 faults
    CHECK readback shift fast PASS, 0 faults
    FAIL capture slow scan_clk reference register gen_link[4].u_rx.u_down_fifo.store[18][12]$_DFFE_PP_/CLK: not reached by scan_clk in this mode
    CHECK handoff_readback FAIL, 2 faults, 4 of 6 sessions passed

The writer read the three modes into one session. The sign-off helper that
places each port budget at the register nearest its clock's mean arrival
takes every scene with a clock of that name, so in capture the mean of
``scan_clk`` included shift's ``scan_clk``, which reaches every register.
The register port and test port budgets of capture went to a ``clk_tree``
register, and their slacks were 79 to 151 ps off those of the project's
constraints read alone. Before that, every fast-corner session stopped at
the first ``set_driving_cell`` of each file (STA-0115), because the writer
names the slow library there.

Fix
---

Each mode's file is now written from a session that holds that mode alone
(``flow/handoff_sdc.tcl``), and the library name is taken out of
``set_driving_cell``. The read-back judges the functional mode against the
final stage's figures and shift and capture against the project's
constraints read in the same session, because the final stage has the same
one-session fault in capture (5,254.0 ps of ``scan_clk`` setup slack at the
slow corner, against 5,400.1 ps with capture alone) and frees ``scan_en``
in shift. The final stage is left as it is, since its inputs decide the
layout. The sign-off command times each mode alone.

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - func, slow and fast
     - PASS
     - PASS
   * - shift, slow and fast
     - PASS
     - PASS
   * - capture, slow and fast
     - FAIL, reference register of ``scan_clk`` in the ``clk_tree`` domain
     - PASS, ``u_reg_port.pin_addr[2]``, every clock and group within 0.15 ps

After the fix::

    PASS capture slow scan_clk reference register u_reg_port.pin_addr[2]$_DFF_P_/CLK 0.01 ps from the mean arrival 140.10 ps (limit 1.00)
    PASS capture slow scan_clk setup slack hand-off 5400.08 flow 5400.10 difference -0.01 (limit 1.0)
    CHECK handoff_readback PASS, 6 of 6 sessions

``make check-handoff-readback-fault`` failed the check on a copy of
``cru_func.sdc`` with the link reference register renamed (STA-0363, then
15 faults) and on one with the link budgets tied to a stream register
(3 faults), as it must. ``make handoff-trial`` placed the block from its
LEF and Liberty in a small top and passed at both corners (Integration
notes, under Trying the views). The whole of ``make handoff
check-handoff-fault check-handoff-readback-fault handoff-trial`` took
25 minutes 43 seconds, most of it the rebuild of the layout.

Open: the flow's own sessions still time the three modes together, so its
capture figures for ``scan_clk`` come from the wrong register.
