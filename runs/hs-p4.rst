hs-p4: partition placement with the chains stitched
===================================================

The hs-p3 flow with ``scan_stitch.tcl`` in the hook after the first global
placement, which orders the scan flops into chains by location. The RTL
and constraints had moved on slightly (34,383 cells synthesized, SLVT
35.9%), so synthesis and the floorplan were run again::

    [INFO FLW-0919] scan_stitch: 3605 flops in 5 chains, 48 capture a crossing and end none, clocks {core_clk dfe_clk}

Placement then gave::

    clock         setup WNS (ps)  TNS (ps)
    dfe_clk               674.7       0.0
    core_clk              -49.8    -273.7
    failing setup endpoints by register (count, worst ps):
         5    -49.8  u_sample_path/u_rotator/product_q
         5    -29.3  u_sample_path/u_rotator/product_i
         2     -3.3  u_sample_path/u_farrow/sum_high
         3     -1.7  u_sample_path/u_rotator/scaled
    standard cells 35977, area 4718 um2, SLVT 31.7%

and check_floorplan.py found the five chains complete::

    utilization at floorplan 54.4% of a 119.88 x 79.92 um core
    scan: chain from scan_in[0], 887 flops
    ...
    scan: chain from scan_in[4], 59 flops
    check_floorplan: PASS

The worst paths are still the rotator's products (hs-p3). This database
gave the partition's abstract and its slow and fast timing models
(``write_views.tcl``, one corner a session, from the constraints without
``set_driving_cell``), which the top was placed with (top-p1). The models
rest on placement parasitics and ideal clocks, and the register files on a
typical-only view, so every top figure that uses them is an estimate.

Colours in ``hbf_subarray_placed.png``: Farrow red, weighting green,
rotator yellow, lane FIFO blue, read side orange, sine table purple, tap
window cyan, RE buffer magenta, output queue lime, registers teal, cells at
the partition's own level pink, register files grey.
