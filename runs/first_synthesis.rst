First synthesis and the leaf count
==================================

We synthesized the complete RTL once for each allowed leaf count, with
``make synth LEAVES=N``, to fix ``LEAVES`` and the number of scan chains.
All three runs read the same RTL files, the functional constraints and the
slow-corner Liberty (SS, 0.63 V, 100 C) in RVT and LVT, at high effort. The
slacks are synthesis's own estimate, with ideal clocks and wires estimated
from fan-out. Nothing was placed, hold was not timed, and SLVT was barred.

Results
-------

Cells and area leave out the ten macros (2,352 um2). A chain holds at most
400 flip-flops of one domain. The controllers' and reset synchronizers'
flip-flops (12 in the tree domain, 12 in the stream domain, 6 in the
register domain) stay out of the chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - LEAVES = 4
     - LEAVES = 5
     - LEAVES = 6
   * - Cells
     - 108,766
     - 110,282
     - 113,899
   * - Flip-flops
     - 29,251
     - 30,427
     - 30,706
   * - Cell area (um2)
     - 17,231
     - 17,877
     - 18,361
   * - LVT share of cells
     - 17.5%
     - 20.7%
     - 21.9%
   * - Worst slack, clk_tree (ps)
     - -245
     - -306
     - -216
   * - Worst slack, clk_noc (ps)
     - +73
     - +18
     - -7
   * - Worst slack, clk_reg (ps)
     - +748
     - +757
     - +760
   * - Layout estimate at clk_tree (ps)
     - -232
     - -178
     - -161
   * - Flip-flops in chains: tree, stream, register
     - 28,437, 671, 113
     - 29,613, 671, 113
     - 29,892, 671, 113
   * - Chains: tree, stream, register
     - 72, 2, 1
     - 75, 2, 1
     - 75, 2, 1

The worst clk_reg path is a crossing from the tree, bounded at 941 ps. The
layout estimate is synthesis's figure for the missed clock once wires, the
clock tree and port buffers are counted.

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - LEAVES = 4
     - LEAVES = 5
     - LEAVES = 6
   * - AND-OR and OR-AND
     - 47,399
     - 49,096
     - 50,858
   * - Flip-flops
     - 29,251
     - 30,427
     - 30,706
   * - Inverters and buffers
     - 20,369
     - 18,415
     - 19,315
   * - NAND, NOR, AND, OR
     - 9,651
     - 10,092
     - 10,616
   * - Full and half adders
     - 1,159
     - 1,246
     - 1,240
   * - XOR and XNOR
     - 931
     - 1,000
     - 1,158
   * - Clock gates and ties
     - 6
     - 6
     - 6

Where the cells go
------------------

The block comes out well over twice the planned size at every leaf count.
The six down FIFOs hold 19,518 of the 30,706 flip-flops at ``LEAVES`` = 6,
because each keeps 49 words of 66 bits in flip-flops and reads its head
through a 48-way choice of 66 bits. The size table of the PAITA-CRU
architecture (section Size) was made for 16-word FIFOs. The leaf count
moves the total by only 5,000 cells from 4 to 6, and the count moves by a
few percent between builds (the inverters and buffers are not even ordered
by leaf count), so ``LEAVES`` is no lever on the size. By the rule of the plan, 4 comes nearest the planned 48,000
cells. Note that at 53% utilization the synthesized area alone needs about
39,000 um2 of core, against the 18,700 of that estimate.

Failing paths
-------------

The same few groups head the list at every leaf count. Each row gives the
worst slack of the group and its endpoints among the 500 worst.

.. list-table:: LEAVES = 6
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints
   * - leaf select output
     - first stage of a tree node (``u_add.s1_small``, ``quick_1``)
     - -216
     - 231
   * - tree node result ``y``
     - first stage of the next node
     - -196
     - 74
   * - FP64 add, stage 1 (``s1_subtract``)
     - stage 2 (57-bit sum and leading-zero count)
     - -183
     - 30
   * - down FIFO head word
     - receive port credit count (``down_owed``), down path
     - -170
     - 39
   * - down FIFO head word
     - down FIFO head word
     - -131
     - 51

With ``LEAVES`` = 4 the worst group is the down FIFO's head word into its
own storage (-245 ps), then leaf select into the first node (-244 ps) and
the FP64 add's stage 2 into the node result (-239 ps). With ``LEAVES`` = 5
leaf select into the FP64 add's first stage leads (-306 ps).
``axis_out_tready`` into the ejection skid register is the worst clk_noc
path at 6 leaves (-7 ps), because its 409 ps budget leaves less than 470 ps
for the fan-out to 64 data bits.

These are RTL timing faults, not settings. Where a clock misses by this
much, synthesis aims only at what is in reach, and other paths on that
clock may then miss by as much as the worst, so the rest of clk_tree is not
yet a fair measure.

Settings that were tried
------------------------

These runs came before the ones above, on an earlier copy of the RTL with
30,690 flip-flops, at ``LEAVES`` = 6.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Layout estimate at clk_tree (ps)
     - SLVT share
   * - Medium effort, RVT and LVT
     - 128,141
     - -313
     - 0%
   * - Medium effort, SLVT allowed
     - 126,453
     - -310
     - 6.1%
   * - High effort, RVT and LVT
     - 112,767
     - -254
     - 0%

High effort stays the default. SLVT gained nothing, because the misses come
from logic depth, so it stays barred.

Not checked
-----------

Nothing here was placed or routed, hold was not timed, and the capture and
shift modes were timed only by the early sign-off run. The macros have a
typical view only, so every figure on a path through them is an estimate.
