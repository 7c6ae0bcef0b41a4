Choosing TAPS from the partition's cell count
=============================================

The plan puts a partition at about 24,000 cells with a 6-tap interpolator and
accepts 4 to 8 taps. The first synthesis of ``hbf_subarray`` came out well
above that, so we set ``TAPS`` to the value nearest 24,000.

Two counts were made. The quick count maps the flattened RTL with Yosys
(``synth -flatten``, ``dfflibmap``, ``abc -D 1000``) onto the RVT TT cells.
The flow count is the flow's own synthesis (``make synth-hbf_subarray``:
hierarchical, ``-noabc``, LVT, RVT and SLVT, WC corner) and includes the two
register files.

.. list-table::
   :header-rows: 1

   * - TAPS
     - quick count, cells
     - quick count, area um2
     - flow count, cells
     - flow count, area um2
   * - 4
     - 26,818
     - 3,372
     - 34,333
     - 4,907
   * - 5
     - 34,437
     - 4,199
     -
     -
   * - 6
     - 40,491
     - 4,894
     - 52,846
     - 7,169

At 6 taps the sample path alone takes about 32,000 cells against the plan's
17,100. Most of it is the 36 constant products of the Farrow sums and the five
Horner stages, each a 26 x 13 multiplier folded over I and Q. Four taps come
nearest to 24,000, so ``TAPS`` is 4, at 34,333 cells in the flow's count
(43% over the plan, and within the specification's bar of 48,000).
Throughput does not depend on ``TAPS``.
The flow's count runs about 30% above the quick count because it keeps the
hierarchy and maps without ABC.
