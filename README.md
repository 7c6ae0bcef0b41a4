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

*The routed top (run top-rc7): the four `hbf_subarray` partitions in a row
along the south edge, the six weight SRAMs at the north edge, the top's
logic between them, coloured by unit. runs/hbf_subarray_routed.png shows a
partition (run hs-rc7), runs/bohol_hbf_clock_tree.png the top's clock tree
and runs/bohol_hbf_density.png its cell density.*

Status
------

The design is not signed off. It carries the RTL of a7ffed3, which mends
three faults of the 1.0.1 candidate (a lane reset left its lane behind the
other three, old delay-line words reached the lanes after a core reset,
and a core reset during a register read reloaded the read data while the
port could take it) and a fourth found in the first mend
(runs/rtl-1.0.1.rst). One clean build of that RTL went through both
levels, runs hs-rc7 and top-rc7 (`make signoff` from a clean checkout of
f9e3a4b at 8 threads, with the top's clock-tree stage of ad81f33;
runs/rc7.rst). Its views and figures are committed at fb18943 and c5a4a43,
and `signoff run --release` there gave:

* `hbf_subarray`: SIGNOFF FAIL, 29 checks passed, `goals` failed. The
  repairs grew the partition by two rows, and its die of 10,172 um2 is over
  the outline fixed at RTL freeze (10,106 um2, specification, RTL freeze).
* `bohol_hbf`: SIGNOFF FAIL, 30 checks passed, `levels` failed, since it
  reads the partition's verdict. Setup, hold, slew, IR, DRC, LVS and the
  crossings pass. The static crossing now matches exactly 28 crossings,
  bits 25 to 31 of each partition's `cfg_rdata`.

Our own checks on that build: the partition's core_clk skew is 93.9 ps
against 80 (55 `u_sine` and `u_farrow` sinks about 67 ps before the mean).
The top's own registers spread over 71.9 ps against 100 (117.5 ps on the
candidate), so that row of signoff/pending is closed. The flat run meets
timing in both modes at SS, TT and FF (+12.6 ps setup at SS, +9.2 ps hold
at FF), but it carries the partition's skew into the hierarchy (119.6 ps
against 100), and the north inputs use 511.9 ps of their 500 ps budget
(`cfg_wdata[5]`, `u_subarray0`; 522.1 ps on the candidate). Every other
check of both levels passes.

The goals miss is now a row of signoff/pending, and sign-off has not run
again since that row was added. The tables of the integration notes are still those of hs-rc3 and
top-rc3 and were not regenerated from this build.

Release 1.0.1 is not cut, and 1.0 (commit 6a1e42d, no tag) is the last
release. What is open is in signoff/pending, each with its figure and
cause. The next build must hold the partition to its frozen outline and
bring its tree back within 80 ps, and then both levels are built again.
Power and IR drop rest on the SRAMs' typical-only view and are estimates.
Insertion delay at TT is not measured by our checks. A second build of
a7ffed3's RTL has not run, so its repeat is not shown; the views repeat on
machines of the kind that the manifest's host rows name as far as the
1.0.1 candidate's two builds showed (runs/release-1.0.1.rst).

The figures below are of hs-rc7 and top-rc7 unless a row names another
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
| outline | partition 10,106 um2, top 96,613 um2 (RTL freeze) | **partition 10,172 um2, fails**; top 96,613 um2 | sign-off goals |
| setup WNS, func, SS | met | partition +9.3 ps, top +43.2 ps | sign-off slack |
| hold WNS, FF | met | partition +8.6 ps, top +5.9 ps | same |
| `scan_en` | not timed at sign-off (Bohol-HBF integration notes, Scan) | not timed: both sign-off modes hold it by case analysis, so the setup and hold rows do not cover it; the flow alone bounds it to one core cycle at SS, and the tester holds it steady for two shift cycles (10 ns) before the first capture edge and after the last | flow SDC |
| guard bands | setup and hold 10 ps (specification, Guard bands) | partition setup +9.3 and hold +8.6 ps, top hold +5.9 ps, short of them where the ECO had no faster or slower flavour left | same |
| skew in a partition / across the hierarchy | 80 / 100 ps | **partition 93.9 ps, fails**; top's own registers 71.9 ps; **flat 119.6 ps, fails** (the partition's) | checks-hbf_subarray, checks-bohol_hbf |
| flat against hierarchical | agree; partition budgets hold | timing met in both modes at SS, TT and FF (+12.6 ps setup, +9.2 ps hold); **north inputs use 511.9 ps of 500, fails**; modulator inputs 513.4 of 520, north outputs 570.0 of 620, lane outputs 1040.4 of 1100, scan inputs 496.4 of 540 | checks-flat |
| port registers against the mean arrival | 5% of the period (50 ps) | partition 34.9 ps, top 24.0 ps | sign-off clocks |
| clock-pin slew at TT | 60 ps | partition 40.8 ps, top 39.5 ps | sign-off clocks |
| data slew, capacitance, fanout | kit limits, 320 ps slew at SS | met at both levels | sign-off electrical |
| hold buffers | under 8% of cell area per level | partition 3.39%; top 6.69%, 440 buffers | checks-LEVEL |
| static IR drop per rail | 1% partition, 2% top | partition 0.42%; top 1.91%, fed at the bumps | sign-off ir (estimates, typical-only SRAM power) |
| router DRC, deck DRC, LVS | none | 0 at both levels | sign-off routing, drc, lvs |
| scan shift | every chain | 23 of 23 chains through the final netlists | checks-LEVEL |
| timing views against layout | within 2% or 2 ps | partition none outside at SS, TT and FF | view_check.tcl |
| four-state reset | no unknown control output | 19 outputs known after reset, RTL and netlist | checks-bohol_hbf |
| SLVT share of cells | at most 28% | partition 27.0%, top 20.0% | checks-LEVEL |
| known-risk paths | met | every group met in both modes at SS and FF at each level, least setup 68.4 ps (`fh_ready`, top) | risk_paths.tcl |
| cells | | 34,817 synthesized a partition, 2,979 at the top | sign-off size |
| power on the workload | | partition 35.3 mW, whole block 178.0 mW | sign-off power (estimates) |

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
| `make bench-taps` | the reset, vector and delay-range runs of the bench with the partitions at TAPS 4 to 8 (Verilator, about 10 min; not in CI) |
| `make ci` | the test command below |
| `python3 scripts/stage_compare.py A B` | two build folders compared stage by stage by content, up to the first stage that differs |

Test command
------------

    make ci

This runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the partition through global placement with its placement and
floorplan checks, the equivalence proofs of the surviving mutants (`make proofs`,
SymbiYosys with Yices), and `signoff run --early` on both levels. `.ci/run` installs
pytest and calls it.
