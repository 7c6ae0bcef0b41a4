hs-e1: routed hold ECO on the partition, stopped by a router crash
=================================================================

The partition of run hs-r1 missed setup by 1.09 ps at one endpoint at SS and
held hold by 5.3 ps at FF. Flat timing of the hierarchy (our own script on the
sign-off netlists and SPEF) read that hold as 2.8 ps, so we wanted 15 ps in
the partition. The first ECO stage (``flow/scripts/eco_timing.tcl``) took the
router's output, extracted it, and measured exactly what sign-off had::

    [INFO FLW-0960] eco: before: setup -1.09 ps at slow (1 endpoints under 2 ps), hold 5.29 ps at fast (1030 under 15 ps), 80747 instances

``repair_timing -hold -hold_margin 15`` reached 15.0 ps with 1.8% more area,
``detailed_placement`` legalized the new cells, and the wires of every net
whose pins changed or whose cells moved were removed (5,428 nets). The
router then took the whole design: its first pass ended with 706,879
violations, as a routing from scratch does, and after about 30 minutes at 8
threads it stopped::

    Error: checkConnectivity break, net re_weight[32]
    Segmentation fault      /usr/local/bin/openroad ... eco_timing.tcl

Nothing was written, so 5_3_fillcell.odb of run hs-r1 stands. Legalization
had moved many more cells than the new ones (2% more wire length), which is
why so many nets lost their wires.

What followed: the ECO keeps every wire. Hold is worked by slower flavours
(SLVT to LVT, LVT to RVT) on cells with setup slack to spare, and setup by
SLVT, since the flavours of an ASAP7 cell share one layout. The hold margin
is 10 ps, which such swaps can reach (run hs-e2).
