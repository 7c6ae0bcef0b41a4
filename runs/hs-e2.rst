hs-e2: flavour-only timing ECO on the routed partition
======================================================

After the routed hold ECO crashed the router (run hs-e1), the ECO stage was
rewritten to keep every wire. It starts again from the router's output of
run hs-r1, extracts it, and times the functional mode at SS and FF:

* hold under 10 ps at FF: each cell that drives the path takes a slower
  flavour (SLVT to LVT, LVT to RVT), from the endpoint back, and keeps it
  only if every pin of the cell still has 20 ps of setup slack;
* setup under 2 ps at SS: each cell on the path takes its SLVT flavour.

From ``build/hbf_subarray/eco.rpt``::

    before: setup -1.09 ps at slow (1 endpoints under 2 ps), hold 5.29 ps at fast (74 under 10 ps), 80747 instances
    hold: 86 cells to a slower flavour
    after hold: setup -1.06 ps at slow (1 endpoints under 2 ps), hold 9.03 ps at fast (1 under 10 ps), 80747 instances
    setup: 2 cells to SLVT
    after: setup 5.35 ps at slow (0 endpoints under 2 ps), hold 9.03 ps at fast (1 under 10 ps), 80747 instances

.. list-table::
   :header-rows: 1

   * - extracted, functional mode
     - hs-r1
     - hs-e2
   * - setup WNS at SS
     - -1.09 ps
     - +5.35 ps
   * - hold WNS at FF
     - +5.29 ps
     - +9.03 ps
   * - endpoints under 10 ps of hold at FF
     - 74
     - 1
   * - cells changed
     - 
     - 88 flavour swaps, no wire

The stage's first version stopped on its first path search after a swap
(a segmentation fault in ``get_property`` on a path found before the swap,
which the swap had left dangling). Each round now reads the cells of all its
paths before it swaps any. The stage took about 8 minutes at 6 threads, most
of it in three extractions. The finishing stage and the views followed from
its database, and the whole sign-off run on them ended in SIGNOFF PASS::

    SIGNOFF PASS hbf_subarray: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +5.35 ps at SS and hold +10.0 ps at FF (func and shift),
35.2 mW, 0.42% static drop, no router or DRC violation, and gate simulation
passed from all four starts on both netlists. Its figures are recorded in
runs/signoff.csv.
