top-p1: first placement of bohol_hbf
====================================

The top was synthesized against the hs-p4 views of the partition and
floorplanned by floorplan.py::

    top: cells 452 um2, partitions 122.04 x 82.08 um, die 537.84 x 178.20 um
    [INFO FLW-0904] scan_swap: 732 flops swapped, 6 clock gates moved to scan_en

The four partitions stand in a row 15.12 um above the south edge with
10 um channels, and the six weight SRAMs along the north edge, buffer A
(mirrored) west of the centre and buffer B east of it, 10 um of cells on
each pin side. The channels were covered by hard placement blockages.
The top grid (M1, M2 rails, M5 to M9 straps) joined each partition's M6
pins from M7, with 60 warnings where an M7 strap only touches a pin's end
at a partition edge::

    [WARNING PDN-0110] No via inserted between M6 and M7 at (131.0960, 17.6500) - (131.1040, 17.9360) on VSS

Two things went wrong. Global placement took 364 s for 3,071 cells: the top's
own cells fill 1.1% of the core, the stock target density came out at
0.226, and the overflow stayed at 0.41 for 1,500 iterations while the
penalty grew. Detailed placement then stopped::

    [WARNING DPL-0004] Placed in rows check failed (1824).
    [ERROR DPL-0033] detailed placement checks failed.

The 1,824 cells were the endcaps and taps that tapcell had put on the rows
inside the channels, under the blockages. The channels now get no rows at
all: floorplan.py gives each partition a halo of half a channel on each
side (``odb::dbBox_create`` on the instance), which tapcell honours when it
cuts rows, and the blockages are gone. The top's ``PLACE_DENSITY`` is set
to 0.55, so that its few cells stay near their pins (top-p2).
