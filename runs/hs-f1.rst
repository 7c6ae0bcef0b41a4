hs-f1: timing repair in the stock floorplan step
================================================

On the hs-s1 netlist the stock floorplan step ran ``repair_timing -setup``
with ideal clocks and no wires. After 2,200 moves the worst path had not
moved::

       0* ... |  -223.668 |   -41096.9 |   -21741.6 |    175 | u_sample_path/u_farrow/sum_high\[92\]$_DFF_P_/D
    2210* ... |  -222.961 |   -37235.5 |   -17636.2 |    175 | u_sample_path/u_farrow/sum_low\[126\]$_DFF_P_/D

The failing paths are longer than any sizing can make up, and without wires
the repair cannot see the paths that placement will make long. We stopped
the run. The floorplan step now gets ``SETUP_SLACK_MARGIN = -1000``, which
leaves its repair nothing to do, and setup is repaired on the placed
netlist instead (``flow/scripts/place_repair.tcl``, hs-p1).

The outline that floorplan.py derived for this netlist was 144.72 x 96.12 um
(6,946 um2 of cells with every flop at its scan size, 562 um2 of register
files, at 54%), against the planned 107 x 72 um.
