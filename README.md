Bohol-HBF
=========

Bohol-HBF is a hybrid beamforming expander for a 4-subarray mmWave radio
unit, built in ASAP7 at a 1.0 GHz core clock. It takes two downlink layers of
one 400 MHz carrier as RE pairs, weights each pair for four subarrays and
sends the sums to the subarrays' OFDM modulators. The modulators' samples come
back into a delay line per subarray, get a fractional, time-varying delay
(Lagrange interpolator in Farrow form) and a phase rotation, and leave on each
subarray's DFE lane clock. The top, `bohol_hbf`, holds the weight ping-pong
in six SRAMs, the symbol timing and the register port over four copies of the
hardened partition `hbf_subarray`, each with two delay-line register files.

![bohol_hbf routed: four partitions in a row along the south edge, the six weight SRAMs at the north edge](runs/bohol_hbf_routed.png)

*The routed top (run top-c2): the four `hbf_subarray` partitions in a row
along the south edge, the six weight SRAMs at the north edge, the top's logic
between them. runs/hbf_subarray_routed.png shows a partition.*

Status
------

Nothing is signed off yet: no level has had a whole `signoff run` end in
SIGNOFF PASS. Both levels are built at full size and routed to GDS. The
partition's whole sign-off run (on run hs-r1, commit 42708b8) ends in
SIGNOFF FAIL on four checks: setup, by 1.1 ps at one endpoint; gate
simulation of the synthesized netlist from one of its random starts; a
structure item now answered in its configuration; and the record, which only
a complete run can write. The top routes with no router violations but misses setup on its
scan ports and the slew limit on 72 nets (run top-c2), and was built on the
partition's clock-tree views rather than its routed ones. Figures name the
run that made them; runs/ holds each run's record, and signoff/pending the
open misses.

| target | limit | measured | run, commit |
|---|---|---|---|
| RE pair interval at the fronthaul port | at most 2.0 cycles | 2.0 | `signoff --only bench`, both levels, d3c7353 |
| lowest lane rate | at least 491.5 MS/s | 491.52 | same |
| RE pair to modulator port | at most 10 cycles | exactly 8 on every pair | bench `+test=workload`, d3c7353 |
| bench runs | 12 runs under 40 s | 12 pass, 6.5 s | `signoff --only bench`, d3c7353 |
| mutants | 26 of 30, 14 of 20 in control | partition 28/30, 19/20; top 29/30, 19/20 | CI run of d3c7353 (runs/mutants.rst) |
| coverage | 90% of lines and branches | both levels pass | `signoff --only coverage`, cdf9056 |
| placed setup, `core_clk` | WNS no worse than -50 ps | partition -2.0 ps, top +98.5 ps (estimate) | hs-r1, top-p2 |
| routed setup at SS, func, partition | met | -1.1 ps at 1 of 7,564 endpoints; hold met | sign-off of hs-r1, 42708b8 |
| routed setup at SS, top | met | -104.3 ps, all on `u_subarray3`'s scan ports; hold +0.6 ps at FF (estimate: partition by its clock-tree views) | top-c2, 42708b8 |
| `core_clk` insertion | at most 600 ps | partition 339 ps; port to partition pins 159 to 180 ps; about 463 ps to any sink (estimate from views) | hs-r1, top-c2 |
| `dfe_clk` insertion | at most 350 ps | 88 ps in the partition plus about 38 ps in the top | hs-r1, top-c2 |
| skew in a partition / across the hierarchy | 80 / 100 ps | 67 ps / 88.5 ps (estimate from views; no flat run yet) | hs-r1, top-c2 |
| hold buffers | under 8% of cell area per level | partition 3.4%, top 5.9% | hs-r1, top-c2 |
| SLVT share of cells | at most 28% | partition 26.9% after Vt recovery, top 15.9% | hs-r1, top-c2 |
| cells, partition | 24,000 planned, 48,000 bar | 34,333 synthesized | hs-s2 |
| cells, top's own | 10,000 planned, 20,000 bar | 5,060 routed | top-c2 |
| static IR drop, partition | 1% | 0.42% (2.9 mV), sign-off's ir check, supplies at its M6 pins | sign-off of hs-r1 |
| static IR drop, top | 2% | 0.96% on VDD from the flow's own analysis, not sign-off's | top-c2 |
| partition sign-off checks | pass | lock, placement, grid, size, design, equiv, lvs, drc, parasitics, electrical, corners, crossings, macros, routing, clocks, constrained, exceptions, sdc, bench, power, coverage, ir pass; slack, gatesim, structure and record fail | sign-off of hs-r1, 42708b8 |

What is open: the partition's 1.1 ps setup miss (an ECO stage on the routed
database is not written yet), the gate simulation from one random start, the
top rebuilt on the partition's routed
views, its scan-port budget and slew misses, the top's whole `signoff run`,
flat timing of the hierarchy, the skew table from the routed trees,
`make signoff` from a clean checkout, and RTL freeze. Four surviving mutants
are argued equivalent in runs/mutants.rst rather than proved, and one more
was proved so on a copy of its module.

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `doc/` | the specification (`specification.rst`), the ports and registers (`interface.rst`), the design review table and the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file; `hbf_tables_pkg.sv` is generated by `model/tables.py` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-accurate Python reference model and the unit-vector generator |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `tests/` | model tests (pytest) and, in `tests/cases/`, the model's unit vectors |
| `constraints/` | the SDC of each level, both modes (`func`, `shift`) by a mode variable |
| `designs/`, `signoff/` | design files and sign-off configurations; `*.limits.toml` are the specification's limits |
| `flow/` | ORFS configurations per level, Tcl hooks, the Python floorplan generator, the skew schedule |
| `scripts/` | our own checks of what the sign-off command does not measure |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

Building
--------

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11
with pytest. `make help` lists the targets; stages rerun only when the content
of their inputs changes.

| target | what it does |
|---|---|
| `make synth-hbf_subarray` | flow synthesis of the partition |
| `make place-hbf_subarray` | floorplan, power grid, scan flops and placement of the partition |
| `make abstract-hbf_subarray` | the partition's LEF and one Liberty view per corner |
| `make place-bohol_hbf` | the top through placement on the partition's views |
| `make cts-hbf_subarray`, `route-hbf_subarray`, `final-hbf_subarray`, `views-hbf_subarray` | the partition's clock tree, routing, GDS and routed views |
| `make signoff-hbf_subarray` | the partition's whole `signoff run` |
| `make cts-bohol_hbf`, `route-bohol_hbf`, `final-bohol_hbf` | the top's clock tree, routing and GDS on the routed partition |
| `make ci` | the test command below |

Test command
------------

    make ci

This runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition through global placement with its placement and
floorplan checks, and `signoff run --early` on both levels. `.ci/run` installs
pytest and calls it.
