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

*The routed top (run top-rc3): the four `hbf_subarray` partitions in a row
along the south edge, the six weight SRAMs at the north edge, the top's
logic between them, coloured by unit. runs/hbf_subarray_routed.png shows a
partition (run hs-rc3), runs/bohol_hbf_clock_tree.png the top's clock tree
and runs/bohol_hbf_density.png its cell density.*

Status
------

Release 1.0.1 is not cut. Two separate clean builds of commit 59fac1f,
side by side on one machine, came out the same at every stage of both
levels, and the second passed `signoff run --release` at both levels
against the first one's views and figures (committed at 03915b1): SIGNOFF
PASS `hbf_subarray` (run hs-rc4, 30 checks) and `bohol_hbf` (run top-rc4,
31 checks), and the first build gave the same verdicts. Two of our own
checks fail on that design, so it is not released
(runs/release-1.0.1.rst):

* the top's own `core_clk` registers spread over 117.5 ps at SS, against
  100 ps. The latest are the register bus's write-data and address flops
  behind its access clock gate, about 70 ps after the mean.
* those flops launch `cfg_wdata` to the partitions, and the flat run finds
  the north inputs using 522.1 ps of their 500 ps budget
  (`cfg_wdata[14]`, `u_subarray0`).

Both stand in signoff/pending. The figures below are those of the first
build (runs hs-rc3 and top-rc3) unless a row names another run.

Release 1.0 is commit 6a1e42d. The tag `v1.0` that its documents name
did not land with it. Its views do not rebuild from that commit: a clean
build gave the partition of the first release build hs-rc1 (+10.17 ps of
setup, 5,048.94 um2, 135,798.8 um of wire) and not the released hs-rc2
(+4.46 ps, 5,049.4 um2, 135,810 um), the top came out at +33.8 / +10.3 ps
of setup and hold against top-rc2's +24.7 / +13.2 ps, `rebuilt` failed at
both levels and the flat budget check failed on `mod_re_ready` (500.7 ps of
500). The cause was the global route stage: at 8 threads its timing repair
on incremental routes came out differently from one database in each of
three runs, and hs-rc1 and hs-rc2 are two of those outcomes. What changed
since 1.0:

* global routing runs on one thread, and three runs of it from one
  database gave one result,
* the flow closes setup, hold and slew with guard bands over the bars
  (specification, Guard bands),
* four partition budgets moved to the partition's side (modulator inputs
  520 ps, north outputs 620, scan ports 540, lane outputs 1100), and
* each build stage records its host and tools for the hand-off manifest.

The RTL is frozen at be59723 with both outlines (doc/specification.rst,
RTL freeze). Figures name the run that made them; runs/ holds each run's
record.

| target | limit | measured | run |
|---|---|---|---|
| RE pair interval at the fronthaul port | at most 2.0 cycles | 2.0 | sign-off bench, hs-rc4 and top-rc4 |
| lowest lane rate | at least 491.5 MS/s | 491.52 | same |
| RE pair to modulator port | at most 10 cycles | exactly 8 on every pair | bench `+test=workload` |
| bench runs | 12 runs under 40 s | 12 pass on the RTL, and on both netlists of each level from all ones and three random starts | sign-off bench and gatesim, hs-rc4 and top-rc4 |
| mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 95%, top 96.7% and 95%; of the five survivors three are proved equivalent under every legal input, and the proofs of top 13 and top 113 leave out shift mode and core resets after start-up (`make proofs`) | sign-off mutants, hs-rc4 and top-rc4; runs/mutants.rst |
| coverage | 90% of lines and branches | partition 98.4% and 96.5%; top 98.6% and 97.3% | sign-off coverage, hs-rc4 and top-rc4 |
| repeat of a clean build | the same views (`rebuilt`), figures within 2% (`record`) | every stage output of both levels the same in two clean builds; `rebuilt` 6 of 6 and `record` 18 of 18 at each level | stage_compare.py, sign-off with `--release`, hs-rc4 and top-rc4 against hs-rc3 and top-rc3 |
| flat against hierarchical | agree; partition budgets hold | **fails**: north inputs use 522.1 ps of 500 (`cfg_wdata[14]`); modulator inputs 515.1 of 520, north outputs 551.0 of 620, lane outputs 1039.7 of 1100, scan inputs 496.6 of 540; worst endpoints agree but for one hold path 51.5 ps better flat | checks-flat, top-rc3 and hs-rc3 |
| timing views against layout | within 2% or 2 ps | partition 1,206 and top 2,972 figures a corner, none outside, SS, TT and FF | view_check.tcl, hs-rc3 and top-rc3 |
| known-risk paths | met | every group met in each level and flat, least setup 36.6 ps (`fh_ready`, flat), least hold 10.9 ps (the partition's delay accumulator) | risk_paths.tcl, hs-rc3 and top-rc3 |
| setup WNS / TNS, func, SS | met | partition +2.1 ps / 0, top +21.3 ps / 0, flat +2.1 ps / 0 | sign-off slack, hs-rc4 and top-rc4; checks-flat |
| hold WNS, FF | met | partition +9.0 ps, top +12.4 ps, flat +9.0 ps | same |
| guard bands | setup and hold 10 ps, slew 304 ps (specification, Guard bands) | partition setup +2.1 and hold +9.0 ps, short of them where the ECO had no faster or slower flavour left; top setup +21.3, hold +12.4 ps; top slew 312.1 ps | sign-off, hs-rc4 and top-rc4 |
| `core_clk` insertion | at most 600 ps | 508.8 ps at SS; partition 305.5 ps alone | checks-flat, checks-LEVEL |
| `dfe_clk` insertion | at most 350 ps | 102.0 ps through the hierarchy; partition 76.8 ps | same |
| skew in a partition / across the hierarchy | 80 / 100 ps | 59.1 ps / **117.5 ps, fails**; the top's own registers 117.5 ps, the register bus's gated access clock about 70 ps after their mean | checks-flat and checks-bohol_hbf |
| scheduled offsets | within 120 ps, measured within 15 ps of plan | six weight SRAM clocks, -61.4 to -57.3 ps against -60 from the top's registers | checks-bohol_hbf |
| port registers against the mean arrival | 5% of the period (50 ps), sign-off's clocks check | partition 26.3 ps, top 20.7 ps | sign-off clocks |
| clock-pin slew at TT | 60 ps | partition 30.1 ps, top 39.7 ps | sign-off clocks |
| data slew at SS | 320 ps | partition 289.6 ps, top 312.1 ps | sign-off electrical |
| hold buffers | under 8% of cell area per level | partition 3.48%; top 7.70%, 519 buffers | checks-LEVEL |
| SLVT share of cells | at most 28% | partition 27.0%, top 22.2% | checks-LEVEL |
| utilization of the level's own area | | partition 58.1%, top 47.7% (partitions counted as macros) | checks-LEVEL |
| static IR drop per rail | 1% partition, 2% top | partition 0.42%; top 1.91% VDD and 1.79% VSS, fed at the bumps | sign-off ir (estimates, typical-only SRAM power) |
| router DRC, deck DRC, LVS | none | 0 at both levels | sign-off routing, drc, lvs |
| scan shift | every chain | 23 of 23 chains through the final netlists at 200 MHz | checks-bohol_hbf |
| four-state reset | no unknown control output | 19 outputs known after reset, RTL and netlists | checks-bohol_hbf |
| cells | plan corrected from synthesis: 34,562 a partition, 3,020 at the top, 141,268 in all (the plan said 24,000, 10,000, about 106,000) | 161,696 routed cells (4 x 39,106 and 5,272 of the top's own) | unit_size.py on the clean build of 43209e2, cell_mix; specification, Size |
| power on the workload | | partition 35.2 mW, whole block 177.7 mW | sign-off power (estimates) |

What is open, each in signoff/pending: the top's own register skew (117.5
ps against 100) and the north inputs' budget in the flat run (522.1 ps of
500), both from the register bus's gated access clock; the partition's
setup and hold sit under their 10 ps guard bands (+2.1 and +9.0 ps) though
over the bars. The next step is to bring that clock branch to the mean
arrival in the top's tree repair, then two clean builds again. Power and
IR drop rest on the SRAMs' typical-only view and are estimates. The proof
of top mutant 113 leaves out core resets after start-up, and that of top
13 shift mode (runs/mutants.rst). Insertion delay at TT is not measured by
our checks. The views repeat on machines of the kind that the manifest's
host rows name; a build on another kind of machine has not been compared.
`make handoff` of both builds gave 24 files each, and the second build's
hand-off against the committed manifest of the first: 16 identical, the
GDS and SPEF files different in their time stamps only, PASS. The
committed views and manifest are those of the candidate, not a release.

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
