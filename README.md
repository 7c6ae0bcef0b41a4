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

*The routed top (run top-rc2): the four `hbf_subarray` partitions in a row
along the south edge, the six weight SRAMs at the north edge, the top's
logic between them, coloured by unit. runs/hbf_subarray_routed.png shows a
partition (run hs-rc2), runs/bohol_hbf_clock_tree.png the top's clock tree
and runs/bohol_hbf_density.png its cell density.*

Status
------

Release 1.0 is out, tagged `v1.0`. One `make signoff` of a clean checkout
of 27a0311 (runs/release-1.0.rst) built both levels in 2 h 19 min, and
`signoff run --release` at 4710413, with that build's views and figures
committed, gave SIGNOFF PASS at both levels: the partition `hbf_subarray`
(run hs-rc2, 30 checks) and the top `bohol_hbf` (run top-rc2, 31 checks,
the partition's verdict read). Every check of our own passes, the flat
run's among them, and signoff/pending has no row. `make handoff` collected
24 files, and the small views and the manifest are committed under
handoff/ (1670471). Every figure below comes from this build unless a row
names another run.

What changed since the first release build (runs hs-rc1 and top-rc1,
which failed on two slew pins and one shift-mode budget): the partition's
shift-mode minimums equal the functional ones (35 ps output hold, 15 ps
early modulator inputs), and the top's global route keeps the design
repair's buffers and repairs slew again after the timing repair
(specification, Partition views and budgets; flow/bohol_hbf/config.mk).
The RTL is frozen at be59723 with both outlines (doc/specification.rst,
RTL freeze). Figures name the run that made them; runs/ holds each run's
record.

| target | limit | measured | run |
|---|---|---|---|
| RE pair interval at the fronthaul port | at most 2.0 cycles | 2.0 | sign-off bench, hs-rc2 and top-rc2 |
| lowest lane rate | at least 491.5 MS/s | 491.52 | same |
| RE pair to modulator port | at most 10 cycles | exactly 8 on every pair | bench `+test=workload` |
| bench runs | 12 runs under 40 s | 12 pass on the RTL, and on both netlists of each level from all ones and three random starts | sign-off bench and gatesim, hs-rc2 and top-rc2 |
| mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95%, top 96.7% and 95%; the five survivors proved equivalent (`make proofs`) | sign-off mutants, hs-rc2 and top-rc2; runs/mutants.rst |
| coverage | 90% of lines and branches | partition 98.4% and 96.5%; top 98.6% and 97.3% | sign-off coverage, hs-rc2 and top-rc2 |
| flat against hierarchical | agree; partition budgets hold | 20 worst endpoints per level within 6.1 ps in func; in shift one difference of 40.2 ps, the reset bound at a partition's `core_rst_n` (647.3 ps of slack left); every budget within in both modes (north outputs 591.3 of 600 ps, modulator inputs' earliest -1.5 against -15 ps) | checks-flat, top-rc2 and hs-rc2 |
| timing views against layout | within 2% or 2 ps | partition 1,206 and top 2,972 figures a corner, none outside, SS, TT and FF | view_check.tcl, hs-rc2 and top-rc2 |
| known-risk paths | met | every group met in each level and flat, least setup 21.4 ps (`fh_ready`, flat), least hold 10.0 ps (the partition's delay accumulator) | risk_paths.tcl, hs-rc2 and top-rc2 |
| setup WNS / TNS, func, SS | met | partition +4.5 ps / 0, top +24.7 ps / 0, flat +6.6 ps / 0 | sign-off slack, hs-rc2 and top-rc2; checks-flat |
| hold WNS, FF | met | partition +10.0 ps, top +13.2 ps, flat +10.0 ps | same |
| `core_clk` insertion | at most 600 ps | 494.7 ps through the hierarchy at SS; partition 303.6 ps alone, the top's registers 494.7 ps | checks-flat, checks-LEVEL |
| `dfe_clk` insertion | at most 350 ps | 101.8 ps through the hierarchy; partition 76.6 ps | same |
| skew in a partition / across the hierarchy | 80 / 100 ps | 56.7 ps / 88.7 ps; the top's own registers 71.3 ps | checks-flat and checks-bohol_hbf |
| scheduled offsets | within 120 ps, measured within 15 ps of plan | six weight SRAM clocks, -64.4 to -59.5 ps against -60 from the top's registers; one row per pin in runs/skew_table.csv | checks-bohol_hbf |
| port registers against the mean arrival | 5% of the period (50 ps), sign-off's clocks check | partition 24.2 ps, top 40.2 ps | sign-off clocks |
| clock-pin slew at TT | 60 ps | partition 31.6 ps, top 36.9 ps | sign-off clocks |
| data slew at SS | 320 ps | partition 287 ps, top 312.4 ps | sign-off electrical |
| hold buffers | under 8% of cell area per level | partition 3.45%; top 6.41%, 459 buffers | checks-LEVEL |
| SLVT share of cells | at most 28% | partition 26.9%, top 20.3% | checks-LEVEL |
| utilization of the level's own area | | partition 58.0%, top 47.7% (partitions counted as macros) | checks-LEVEL |
| static IR drop per rail | 1% partition, 2% top | partition 0.42%; top 1.91% VDD and 1.79% VSS, fed at the bumps | sign-off ir (estimates, typical-only SRAM power) |
| router DRC, deck DRC, LVS | none | 0 at both levels | sign-off routing, drc, lvs |
| scan shift | every chain | 23 of 23 chains through the final netlists at 200 MHz | checks-bohol_hbf |
| four-state reset | no unknown control output | 19 outputs known after reset, RTL and netlists | checks-bohol_hbf |
| cells | plan corrected from synthesis: 34,562 a partition, 3,020 at the top, 141,268 in all (the plan said 24,000, 10,000, about 106,000) | 161,597 routed cells (4 x 39,073 and 5,305 of the top's own) | unit_size.py on the clean build of 43209e2, cell_mix; specification, Size |
| power on the workload | | partition 35.2 mW, whole block 177.9 mW | sign-off power (estimates) |

What is open: nothing in signoff/pending. Power and IR drop rest on the
SRAMs' typical-only view and are estimates. The proof of top mutant 113
leaves out core resets after start-up, and that of top 13 shift mode
(runs/mutants.rst). Insertion delay at TT is not measured by our checks.
A repeat of the clean build at the release commit, compared with the
committed manifest, has not run.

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
