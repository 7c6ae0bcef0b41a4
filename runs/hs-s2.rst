hs-s2: synthesis of the pipelined partition RTL
===============================================

With the Farrow sums pipelined and four taps in the build (see
synth_taps.rst for the choice of ``TAPS``), the same
settings as hs-s1 gave::

       34333 4.91E+03 hbf_subarray
        5287  658.739   hbf_farrow$hbf_subarray.u_sample_path.u_farrow
        4737  570.559   hbf_rotator$hbf_subarray.u_sample_path.u_rotator
        6305  793.035 hbf_weighting$hbf_subarray.u_weighting
    Chip area for top module '\hbf_subarray': 4907.186180

3,645 flops were mapped, all to ``DFFHQNx1``, and 59 ``ICGx1`` clock gates
(28 from the RTL's ``clock_gate`` instances, 31 inferred). With ideal
clocks and no wires only four endpoints failed, by 4.4 ps at worst, all
in the rotator (``product_i``, ``product_q``). SLVT cells were 35.7%.

floorplan.py sized the core at 119.88 x 79.92 um (die 122.04 x 82.08 um)
from 4,623 um2 of cells at scan size and 562 um2 of register files. The
stock step reported 54% after the macros and taps, and scan_swap.tcl::

    [INFO FLW-0904] scan_swap: 3605 flops swapped, 31 clock gates moved to scan_en

The other 40 flops had no load and went with the 107 instances that the
floorplan step's ``eliminate_dead_logic`` removed.
Placement of this netlist is hs-p1 to hs-p3.
