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

*The routed top (run top-rc9): the four `hbf_subarray` partitions in a row
along the south edge, the six weight SRAMs at the north edge, the top's
logic between them, coloured by unit. runs/hbf_subarray_routed.png shows a
partition (run hs-rc9), runs/bohol_hbf_clock_tree.png the top's clock tree
and runs/bohol_hbf_density.png its cell density.*

Status
------

Sign-off passes at both levels (SIGNOFF PASS with `--release`), and every
check of our own passes on the same build. No release has been cut from
it. It carries the RTL of a7ffed3, which mends three faults of the 1.0.1
candidate (a lane reset left its lane behind the other three, old
delay-line words reached the lanes after a core reset, and a core reset
during a register read reloaded the read data while the port could take
it) and a fourth found in the first mend (runs/rtl-1.0.1.rst). The figures
come from one build of both levels from one commit, runs hs-rc9 and
top-rc9: `make signoff` of c0a8af7 at 8 threads in a fresh checkout with
an empty build folder (runs/rc9.rst). The partition's hand-off views came
out byte for byte those of the build before it (hs-rc8) and stay as
committed; the top's views and figures are committed at 66b6e34.
`signoff run --release` gave:

* `hbf_subarray` at c0a8af7, and again at b933545: SIGNOFF PASS, 30 checks
  passed. The die is
  the outline fixed at RTL freeze, 123.12 x 82.08 um (10,106 um2).
* `bohol_hbf` at 66b6e34, and again at b933545: SIGNOFF PASS, 31 checks
  passed, `levels` among them on the partition's passing report.

The partition's own bench (`tb/hbf_subarray_tb.sv`) and the fault that
sign-off's `faults` check plants for it came after those runs, at 73e8249.
The partition was built again from that commit (run hs-rc10,
runs/hs-rc10.rst), its hand-off views came out byte for byte those
committed, and `signoff run --release` gave SIGNOFF PASS with 31 checks,
`faults` among them. The top was not built again at that commit.

Our own checks on that build (`make signoff` runs them) all pass. The
partition's core_clk skew is 46.3 ps against 80. The top's own registers
spread over 90.1 ps against 100, and the flat run has 90.1 ps across the
hierarchy against 100. The six weight SRAM clocks lie -58.6 to -61.5 ps
from the top's register mean against the scheduled -60 ps, and -53.0 to
-55.8 ps in the flat run, all within the 15 ps match: each SRAM has a
buffered clock branch of its own, and the timing ECO steps the flavour of
every buffer of it towards the offset. The flat run
meets timing in both modes at SS, TT and FF, and every port budget holds
(north inputs 437.8 ps of 500). `scan_en` is not timed at sign-off (row
below).

Release 1.0.1 is not cut, and 1.0 (commit 6a1e42d, no tag) is the last
release. signoff/pending is empty. Power and IR drop rest on the SRAMs'
typical-only view and are estimates. Insertion delay at TT is not measured
by our checks. The partition's hold is +6.2 ps at FF, met but inside its
10 ps guard band. The tables of the integration notes are still those of
hs-rc3 and top-rc3 and were not regenerated from this build. No ECO
script or metal patch of an earlier layout stands outside the build: the
timing ECO (`make eco-LEVEL`) is a stage of every build.

The figures below are of hs-rc9 and top-rc9 unless a row names another
run.

| target | limit | measured | run |
|---|---|---|---|
| RE pair interval at the fronthaul port | at most 2.0 cycles | 2.0 | sign-off bench |
| lowest lane rate | at least 491.5 MS/s | 491.52 | same |
| RE pair to modulator port | at most 10 cycles | 8 cycles after the accepting edge, or 2 after the previous pair if that is later; at most 9 after a stall | bench `+test=workload` (Bohol-HBF interface, Fronthaul RE stream) |
| bench runs | 12 runs | 12 pass on the RTL, and on both netlists of each level | sign-off bench and gatesim |
| lane restart, TAPS 4 to 8 | every lane within two lane periods of the others | 1.5 to 1.7 ns apart after every reset, 25 of 25 runs pass | `make bench-taps` on a7ffed3 (runs/rtl-1.0.1.rst) |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95% at both levels; the six survivors are proved equivalent by `make proofs` (8 of 8 proofs), some of which leave out part of the legal inputs | sign-off mutants; runs/mutants.rst |
| coverage | 90% of lines and branches | partition 98.5% and 96.6%; top 98.7% and 97.4% | sign-off coverage |
| outline | partition 10,106 um2, top 96,613 um2 (RTL freeze) | partition 10,106 um2, top 96,613 um2 | sign-off goals |
| setup WNS, func, SS | met | partition +11.3 ps, top +22.0 ps | sign-off slack |
| hold WNS, FF | met | partition +6.2 ps, top +11.2 ps | same |
| `scan_en` | not timed at sign-off (Bohol-HBF integration notes, Scan) | not timed: both sign-off modes hold it by case analysis, so the setup and hold rows do not cover it; the flow alone bounds it to one core cycle at SS, and the tester holds it steady for two shift cycles (10 ns) before the first capture edge and after the last | flow SDC |
| guard bands | setup and hold 10 ps (specification, Guard bands) | partition hold +6.2 ps, short of it where the ECO had no slower flavour left; the rest over 10 ps | same |
| skew in a partition / across the hierarchy | 80 / 100 ps | partition 46.3 ps; top's own registers 90.1 ps; flat 90.1 ps | checks-hbf_subarray, checks-bohol_hbf, checks-flat |
| scheduled SRAM clock offsets | -60 ps within 15 ps | top -58.6 to -61.5 ps, flat -53.0 to -55.8 ps, six of six within (runs/skew_table.csv, runs/skew_table_flat.csv) | checks-bohol_hbf, checks-flat |
| flat against hierarchical | agree; partition budgets hold | timing met in both modes at SS, TT and FF (core_clk +13.9 ps setup at SS, +7.0 ps hold at FF); north inputs 437.8 of 500 ps, modulator inputs 484.3 of 520, north outputs 595.7 of 620, modulator outputs 481.7 of 600, lane outputs 1039.3 of 1100, scan inputs 519.7 of 540 | checks-flat |
| port registers against the mean arrival | 5% of the period (50 ps) | partition 23.6 ps, top 34.8 ps | sign-off clocks |
| clock-pin slew at TT | 60 ps | partition 26.5 ps, top 47.3 ps | sign-off clocks |
| data slew, capacitance, fanout | kit limits, 320 ps slew at SS | met at both levels | sign-off electrical |
| hold buffers | under 8% of cell area per level | partition 3.31%; top 5.07%, 391 buffers | checks-LEVEL |
| static IR drop per rail | 1% partition, 2% top | partition 0.42%; top 1.90%, fed at the bumps | sign-off ir (estimates, typical-only SRAM power) |
| router DRC, deck DRC, LVS | none | 0 at both levels | sign-off routing, drc, lvs |
| scan shift | every chain | 23 of 23 chains through the final netlists | checks-LEVEL |
| timing views against layout | within 2% or 2 ps | partition none outside at SS, TT and FF | view_check.tcl |
| four-state reset | no unknown control output | 19 outputs known after reset, RTL and netlist | checks-bohol_hbf |
| SLVT share of cells | at most 28% | partition 27.0%, top 19.3% | checks-LEVEL |
| known-risk paths | met | every group met in both modes at SS and FF at each level, least setup 54.4 ps (`fh_ready`, flat) | risk_paths.tcl |
| cells | | 34,817 synthesized a partition, 2,979 at the top | sign-off size |
| power on the workload | | partition 35.1 mW, whole block 177.4 mW | sign-off power (estimates) |

Layout of the repository
------------------------

| folder | contents |
|---|---|
| `doc/` | the specification (`specification.rst`), the ports and registers (`interface.rst`), the design review table and the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file; `hbf_tables_pkg.sv` is generated by `model/tables.py` |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | the bit-accurate Python reference model and the unit-vector generator |
| `tb/` | the self-checking top-level testbench (twelve runs), and the partition's own bench, which drives `hbf_subarray` alone (two runs) |
| `tests/` | model tests (pytest) and, in `tests/cases/`, the model's unit vectors and the fault that sign-off's `faults` check plants |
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
| `make bench-taps` | the reset, vector and delay-range runs of the bench, and the partition's own bench, with the partitions at TAPS 4 to 8 (Verilator, about 10 min; not in CI) |
| `make ci-bench-partition` | the partition's own bench at TAPS 4 and 8 (Verilator, under a minute; in CI) |
| `make ci` | the test command below |
| `python3 scripts/stage_compare.py A B` | two build folders compared stage by stage by content, up to the first stage that differs |

Test command
------------

    make ci

This runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at
both levels (with `faults` at the partition), the partition's own bench at TAPS 4
and 8, the partition through global placement with its placement and
floorplan checks, the equivalence proofs of the surviving mutants (`make proofs`,
SymbiYosys with Yices), and `signoff run --early` on both levels. `.ci/run` installs
pytest and calls it.
