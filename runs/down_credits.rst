Down-channel credits for full rate
==================================

The workload of the top-level testbench (``+test=workload``) measured the
down broadcast at 64,166 Mb/s with 49 down credits, against the goal of
68,000 Mb/s, which needs a word in every 941 ps cycle. The up path gave
68,013 Mb/s in the same run. The testbench's link partner returns a credit
16 cycles after the word left the CRU's pins, the longest loop that the
interface allows.

In a 1,980-cycle window link 0 carried 1,868 down words, so 2 of every 35
cycles were empty: each 33-word packet waited for credit before its header.
With the partner's loop cut to 14 cycles the rate was full, at 15 cycles it
was 1,922 words. The whole-packet rule needs 33 credits in hand when a
header is admitted, and the admission happens inside the CRU 4 cycles
before a credit that has just come back could carry a word to the pins:
the credit counter, the admission into the broadcast register, the channel
arbitration register and the pin register. So the FIFO must hold one packet,
the outside loop and those 4 cycles.

.. list-table::
   :header-rows: 1

   * - Down FIFO and credits
     - ``bench_down_mbps``
     - ``bench_up_mbps``
   * - 49
     - 64,166
     - 68,013
   * - 51
     - 66,021
     - 68,013
   * - 53
     - 68,013
     - 68,013

The 49 and 51 rows come from scratch builds of the RTL as it stood on
2026-12-23 with only the depth changed in the package and the testbench's
partner; the first row is also the sign-off bench check's figure on that
RTL. The design now uses 53 words, and the interface and plan say so. The
six FIFOs grow by 1,584 flip-flops. The other runs of the bench were not
repeated at 51 and 53 words in these scratch builds.
