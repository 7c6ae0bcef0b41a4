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

*The routed top (run top-r9): the four `hbf_subarray` partitions in a row
along the south edge, the six weight SRAMs at the north edge, the top's
logic between them, coloured by unit. runs/hbf_subarray_routed.png shows a
partition, runs/bohol_hbf_clock_tree.png the top's clock tree and
runs/bohol_hbf_density.png its cell density.*

Status
------

Both levels are routed to GDS, and each ends in SIGNOFF PASS from the
machine's `signoff` command: the partition `hbf_subarray` in run hs-e2 (28
checks) and the top `bohol_hbf` in run top-r9 (29 checks, flow of commit
4ee86dd). The design as a whole is not signed off yet, because two of our
own checks fail and `make signoff` has not run from a clean checkout of
the head. The partition's timing views, which the top is
timed on, are now corrected from its routed layout (run hs-v1): they carry
its derates, an early clock-to-output arc for each output and the reset
ports' bound, and our view check passes at SS, TT and FF. The top was
rebuilt on them, and its flow now repairs against budget views that hold
each partition port to the partition's budget.

Two of our own checks fail on top-r9 and stand in signoff/pending. The top
uses 11.72% of its cell area for hold buffers (8% allowed), most of them
put in by the budget views' hold and early arcs, which count the clock's
derate on both sides of the partition pin. And the flat run shows the top
using more than the partition's budget on three port groups: 544.1 of 500
ps on the north outputs (`cfg_rdata`), 534.5 of 500 on the modulator
outputs, and 2.0 ps of hold under the modulator inputs' minimum. The north
inputs and `scan_in`, which overran in run top-r6, are now within budget.
The south strip cannot meet both ends of its budgets as they stand
(specification, Partition views and budgets); the next step is a partition
budget with the room that its own margin gives. The flat hierarchy meets
setup and hold in both modes at every corner.

`make signoff` has run from a clean checkout only at 43209e2 (5 h 06 min,
both levels SIGNOFF PASS, runs/clean-build.rst). The head's top differs
from that build, and its figures below come from runs hs-e2, hs-v1 and
top-r9. The RTL is frozen at be59723 with both outlines
(doc/specification.rst, RTL freeze). Figures name the run that made them;
runs/ holds each run's record.

| target | limit | measured | run |
|---|---|---|---|
| RE pair interval at the fronthaul port | at most 2.0 cycles | 2.0 | sign-off bench, hs-e2 and top-r9 |
| lowest lane rate | at least 491.5 MS/s | 491.52 | same |
| RE pair to modulator port | at most 10 cycles | exactly 8 on every pair | bench `+test=workload` |
| bench runs | 12 runs under 40 s | 12 pass on the RTL, and on both netlists of each level from all ones and three random starts | sign-off bench and gatesim, hs-e2 and top-r9 |
| mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95%, top 96.7% and 95%; the five survivors proved equivalent (`make proofs`) | sign-off mutants, hs-e2 and top-r9; runs/mutants.rst |
| coverage | 90% of lines and branches | partition passes; top 98.6% of lines | sign-off coverage, hs-e2 and top-r9 |
| flat against hierarchical | agree; partition budgets hold | 20 worst endpoints per level within 6.2 ps; three port groups over budget: north outputs 544.1 of 500 ps, modulator outputs 534.5 of 500 ps, modulator inputs' hold 2.0 ps under | flat_correlation.py on top-r9 and hs-e2 (open) |
| partition views against layout | within 2% or 2 ps | all 1,206 figures within at SS, TT and FF | view_check.tcl, hs-v1 |
| known-risk paths | met | every group met at the top and flat, least setup 41.5 ps (`fh_ready`), least hold 11.1 ps | risk_paths.tcl on top-r9 and hs-e2 |
| setup WNS / TNS, func, SS | met | partition +5.35 ps / 0, top +30.2 ps / 0, flat +7.4 ps / 0 | sign-off slack hs-e2 and top-r9; checks-flat on top-r9 |
| setup, shift, SS | met | partition +626 ps, top +664.4 ps, flat +634.0 ps | same |
| hold WNS, FF | met | partition +10.0 ps, top +6.6 ps, flat +6.4 ps (TT +15.6, SS +23.7) | same |
| `core_clk` insertion | at most 600 ps | 489.4 ps through the hierarchy at SS; partition 303.4 ps alone | checks-flat on top-r9; checks-hbf_subarray |
| `dfe_clk` insertion | at most 350 ps | 102.0 ps through the hierarchy; partition 76.9 ps | same |
| skew in a partition / across the hierarchy | 80 / 100 ps | 56.3 ps / 92.2 ps; the top's own registers 68.8 ps | checks-flat and checks-bohol_hbf on top-r9 |
| scheduled offsets | within 120 ps, measured within 15 ps of plan | six weight SRAM clocks, -63.2 to -58.8 ps against -60 from the top's registers, -57.0 to -52.6 ps from the hierarchy's mean; one row per pin in runs/skew_table.csv | checks-bohol_hbf and checks-flat on top-r9 |
| port registers against the mean arrival | 5% of the period (50 ps), sign-off's clocks check | partition 24.3 ps, top 39.5 ps | sign-off clocks, hs-e2 and top-r9 |
| clock-pin slew at TT | 60 ps | partition 31.5 ps, top 40.8 ps | sign-off clocks |
| data slew at SS | 320 ps | partition met; top 278.9 ps | sign-off electrical |
| hold buffers | under 8% of cell area per level | partition 3.39%; top 11.72%, 777 buffers (open) | checks-LEVEL on hs-e2 and top-r9 |
| SLVT share of cells | at most 28% | partition 26.9%, top 20.8% | checks-LEVEL |
| utilization of the level's own area | | partition 58.0%, top 47.7% (partitions counted as macros) | checks-LEVEL |
| static IR drop per rail | 1% partition, 2% top | partition 0.42%, top 1.82% VDD and 1.64% VSS | sign-off ir, hs-e2 and top-r9 |
| router DRC, deck DRC, LVS | none | 0 at both levels | sign-off routing, drc, lvs |
| scan shift | every chain | 23 of 23 chains through the final netlists at 200 MHz | checks-bohol_hbf on top-r9 |
| four-state reset | no unknown control output | 19 outputs known after reset, RTL and netlists | checks-bohol_hbf on top-r9 |
| cells | plan corrected from synthesis: 34,562 a partition, 3,020 at the top, 141,268 in all (the plan said 24,000, 10,000, about 106,000) | 161,465 routed cells (4 x 39,032 and 5,337 of the top's own) | unit_size.py on the clean build, cell_mix on hs-e2 and top-r9; specification, Size |
| power on the workload | | partition 35.2 mW, whole block 177.9 mW | sign-off power, hs-e2 and top-r9 |

What is open: the two items in signoff/pending, the top's hold-buffer
share and the partition budgets in the flat run (runs/top-r9.rst), and a
clean `make signoff` at the head. Power and IR drop rest on the SRAMs'
typical-only view and are estimates. The proof of top mutant 113 leaves out
core resets after start-up, and that of top 13 shift mode
(runs/mutants.rst). The hand-off views are collected by `make handoff`
(runs/handoff.rst) but none is committed yet.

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
| `mk/` | the make rules of our own checks and of `make signoff` |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

Building
--------

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform), Yosys
with `read_slang`, SymbiYosys with Yices, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11
with pytest. `make help` lists the targets; stages rerun only when the content
of their inputs changes.

| target | what it does |
|---|---|
| `make synth-hbf_subarray` | flow synthesis of the partition |
| `make place-hbf_subarray` | floorplan, power grid, scan flops and placement of the partition |
| `make abstract-hbf_subarray` | the partition's LEF and one Liberty view per corner |
| `make place-bohol_hbf` | the top through placement on the partition's views |
| `make cts-hbf_subarray`, `route-hbf_subarray`, `final-hbf_subarray`, `views-hbf_subarray` | the partition's clock tree, routing, GDS and routed views (sign-off views corrected from the layout, and budget views for the top's flow) |
| `make signoff-hbf_subarray` | the partition's whole `signoff run` |
| `make eco-hbf_subarray`, `eco-bohol_hbf` | the timing ECO on a routed level: Vt flavour swaps only |
| `make cts-bohol_hbf`, `route-bohol_hbf`, `final-bohol_hbf` | the top's clock tree, routing and GDS on the routed partition |
| `make checks-hbf_subarray`, `checks-bohol_hbf`, `checks-flat` | our own checks of the routed levels and the flat hierarchy (build/checks/) |
| `make signoff` | every level from the sources to GDS, both sign-off runs with `--record`, and the checks |
| `make handoff` | after `make signoff`: the hand-off views of both levels and their manifest in build/handoff/ |
| `make handoff-update`, `handoff-compare` | the small views and the manifest copied to handoff/ for a release commit; the committed manifest against the rebuilt one |
| `make integration-tables` | the tables of doc/integration.rst from a build and its checks, with BUILD, CHECKS, TOP_RUN and PARTITION_RUN |
| `make proofs` | equivalence proofs of the mutants that the testbench cannot catch (formal/) |
| `make ci` | the test command below |

Test command
------------

    make ci

This runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition through global placement with its placement and
floorplan checks, the equivalence proofs of the surviving mutants (`make proofs`,
SymbiYosys with Yices), and `signoff run --early` on both levels. `.ci/run` installs
pytest and calls it.
