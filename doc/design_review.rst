Bohol-HBF design review
=======================

Before design work the plan was reviewed against the requirements. The review
worked concrete cases through the plan and kept only faults it could show.
DR-1 to DR-13 come from that review, DR-14 to DR-19 from a second review
of the revised plan, DR-20 to DR-31 from a review of the signed-off
levels for hand-off, DR-32 to DR-35 from a clean rebuild of release
1.0, and DR-36 to DR-47 from faults found in the release candidate of
1.0.1 and in its builds. Every fix is part of the specification.

Testbench runs are named by their plusargs. They are all in
``tb/bohol_hbf_tb.sv`` and run with ``signoff run signoff/bohol_hbf.toml
--only bench``, apart from the partition's own runs in
``tb/hbf_subarray_tb.sv`` (``make ci-bench-partition``). Their results come from sign-off and are not recorded here.
Flow items are covered by the runs named in runs/, and what has not run yet
is marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The ``csr_*`` inputs went straight into ``core_clk`` flops. Their
       8 ns input delay then fell inside the 1 ns crossing bound, so all 50
       inputs and ``csr_rdata`` missed by about 7 ns. With ``reg_rst_n`` low
       alone a request still reached the core.
     - serious
     - Every ``csr_*`` input is captured in ``reg_clk`` registers held by
       ``reg_rst_n``, the registered request is synchronized, and
       ``csr_ack`` and ``csr_rdata`` come from ``reg_clk`` registers.
     - ``+test=reg_reset``, sign-off crossings check
   * - DR-2
     - ``dfe_rst_n2`` low in mid-traffic made FIFO 2 look full. Partition 2
       stalled modulator 2 after about 400 samples, and the broadcast then
       stalled all four partitions and ``fh_ready``.
     - serious
     - While a lane is in reset, the core side of its FIFO takes and discards
       samples at the normal pace. The lane restarts once the FIFO holds its
       start threshold.
     - ``+test=dfe_reset``
   * - DR-3
     - A core reset alone at pair 1500 restarted the pair count at 0, so
       pair 1501 took group 0's weights and every later symbol was split
       across two real ones.
     - serious
     - ``fh_first`` restarts the count. After a core reset pairs are
       discarded until ``fh_first``, and a symbol of other than 3168 pairs
       sets ``SYM_LEN_ERR``.
     - ``+test=core_reset``
   * - DR-4
     - A lost weight beat shifted every later set by one word and still
       counted as complete. The swap was timed by the strobe, a symbol
       behind the RE stream, so symbol 0 of a slot used the old weights and
       symbol 1 was split.
     - serious
     - ``wt_first`` marks a set, and a set of other than 396 beats is dropped
       with ``WT_LEN_ERR``. The swap happens when the ``fh_slot`` pair is
       accepted, before its weight read.
     - ``+test=weights``
   * - DR-5
     - A reload at 500.0 with a step of +2^-8 reached 512 within one
       4384-sample symbol, wrapped to 0 and read unwritten words. At 8 taps,
       delays up to 511 need 520 samples against the 512 stored.
     - serious
     - The delay clamps at 0 and at 480.0 and sets ``DLY_SAT``.
     - ``+test=delay_range``
   * - DR-6
     - A beam change in four partitions takes 16 accesses (about 1.6 us), so
       about one change in six spanned a release and sent a symbol with a
       mixed beam.
     - serious
     - Shadow registers in each partition, copied into the working registers
       of all four at the release after ``CTRL.COMMIT`` is set.
     - ``+test=commit``
   * - DR-7
     - Modulator ``k`` holding ready low in cycles ``k`` mod 8 stalled the
       broadcast in four cycles of eight, giving 250 M pairs/s against
       355 M needed.
     - serious
     - Each partition raises a registered stall only from the fill of its
       8-entry elastic buffer.
     - ``+test=modulator_gaps``
   * - DR-8
     - After a stall two pairs frozen in adjacent stages reached a partition
       one cycle apart, and the folded multiplier formed the Q products of
       one from the other.
     - serious
     - The broadcast register loads a pair only if it loaded none at the
       previous edge.
     - ``+test=modulator_gaps``
   * - DR-9
     - At 7 and 8 taps and ``mu`` = 0.5, full-scale inputs rotated by -45
       degrees reached 68,966 on I against 65,535 for the 17-bit lane.
     - serious
     - The interpolator output carries one more bit, and the rotator rounds
       and saturates to 17 bits.
     - ``+test=full_scale``, ``+test=vectors``
   * - DR-10
     - With 300 ps of tree in the top, 250 ps in a partition, half the skew
       and late offsets on ``rclk`` and the tap capture registers, the
       capture registers were clocked at 650 ps against the 600 ps limit.
     - serious
     - No offset on the capture registers, early offsets on the accumulator
       and address registers, and about 220 ps of tree in each level.
     - partition tree 303.4 ps (run hs-e2); through the hierarchy 486.4 ps
       at SS, flat (run top-r6, make checks-flat)
   * - DR-11
     - Hold buffers at the 444 weight SRAM inputs (50 ps hold, about five
       buffers an input) took about 13.5% of the top's cell area against
       8%.
     - serious
     - The weight SRAM clocks run about 60 ps early as a scheduled offset.
     - weight SRAMs -68.5 to -58.3 ps against the top's registers and
       -63.2 to -53.0 ps against the hierarchy's mean, hold buffers 4.71% of
       the top's cell area (run top-r6, make checks-bohol_hbf and
       checks-flat)
   * - DR-12
     - With bumps 50 um apart and one source point a bump, the top's drop
       over the partition row came to 2.4% to 5% against its 2%.
     - serious
     - Each rail's bumps about 35 um apart over the row, modelled as points
       across each pad, and the drop derived from the row's power density.
     - partition 0.42% (run hs-e2), top 1.82% on VDD and 1.64% on VSS
       (run top-r6), both in their sign-off runs
   * - DR-13
     - At 0.12 um2 a cell the partition outline was about 20% small, since
       every flop is a 0.36 um2 scan flop and no cell is under 0.087 um2.
     - minor
     - Flops counted apart, about 0.15 um2 a cell, giving a 107 x 72 um
       partition and a 480 x 160 um die.
     - the outlines now come from the synthesized area with every flop at
       its scan size (122.04 x 82.08 um partition, runs hs-s2 and hs-p4), and
       scripts/check_floorplan.py holds utilization to 54%
   * - DR-14
     - Slot ``k+1``'s set completed only after slot ``k+1`` began. Every
       later slot then swapped in the previous slot's set, and since a
       complete set was always waiting, no further ``SWAP_MISS`` showed it.
     - serious
     - ``wt_first`` always restarts the fill of the inactive buffer, so the
       newest set wins. A source starts slot ``k+1``'s set only after slot
       ``k``'s ``fh_slot`` pair is accepted.
     - ``+test=weights``
   * - DR-15
     - The read side had no symbol end. With 4384-sample symbols and strobes
       8919 or 8920 cycles apart, releases dropped or repeated samples at
       boundaries, and with a lane in reset the read side ran about 75
       samples into the next symbol.
     - serious
     - The symbol length comes from the ``mod_smp_first`` marks. The read
       side produces exactly ``L`` samples and waits, and a release during a
       symbol is held, a second one merged.
     - ``+test=symbol_length``, ``+test=dfe_reset``
   * - DR-16
     - Resets asserted asynchronously reached synchronous-reset flops beside
       running ones, with an untimed edge, partial clears and a metastable
       ready.
     - serious
     - Two plain flops after each reset synchronizer, so assertion and
       release are both clocked and timed.
     - sign-off timing (the reset flops' paths are timed),
       ``+test=core_reset``
   * - DR-17
     - A core reset in mid-symbol could leave the returned sample stream
       misaligned or the read side waiting for good.
     - serious
     - After a core reset ``mod_smp_ready`` stays high and samples are
       discarded until ``mod_smp_first``. A release starts reading only at a
       stored symbol start, else it sets ``NO_START``.
     - ``+test=core_reset``, ``+test=symbol_length``
   * - DR-18
     - After a core reset RE pairs went out weighted by whatever the SRAMs
       held from power-up.
     - serious
     - Zero weights are broadcast while the active buffer has no valid set,
       and pairs keep flowing so framing holds.
     - ``+test=weights``, ``+test=core_reset``
   * - DR-19
     - Counted from the clock port, about 440 ps of insertion delay left the
       650 ps and 450 ps port budgets no room in a 1 ns cycle.
     - serious
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the constraints, as in sign-off's timing
       check), and hold at inputs with a minimum delay of 0 from the same
       arrival. The insertion delay becomes a balancing requirement for
       integration, and the port registers must lie close to the mean
       arrival.
     - sign-off's clocks check passes at both levels: port registers within
       24.3 ps of the mean in the partition (run hs-e2) and 39.0 ps in the
       top (run top-r6)
   * - DR-20
     - Each level passed sign-off and the flat hierarchy met timing, but
       nothing compared the two, so a partition budget that the real path
       across the top overran would have passed both levels.
     - serious
     - The flat run reports each level's 20 worst setup (SS) and hold (FF)
       endpoints in both modes beside their flat slack, and each partition
       port group's budget against the share that the flat paths use. The
       top's flow repairs against budget views of the partition. Three
       groups still overrun and stand in signoff/pending (DR-29).
     - ``scripts/flat_correlation.tcl`` in ``make checks-flat``, FAIL on
       run top-r9 (runs/top-r9.rst)
   * - DR-21
     - The top is timed on the partition's Liberty views, which sign-off
       does not compare with the layout. Compared, the views leave out the
       5% derates (up to 28.9 ps of setup at SS), carry only the late
       clock-to-output (up to 103.6 ps late for hold), and give the reset
       ports' bound 245 ps of room that the layout does not have.
     - serious
     - The views step times the layout and the uncorrected view and moves
       each arc by the difference, delay arcs divided by the top's derate,
       and gives each output an early clock-to-output arc. The top is
       rebuilt on the corrected views.
     - ``scripts/view_check.tcl`` in ``make checks-hbf_subarray``, PASS at
       SS, TT and FF with 1,206 figures each (runs/hs-v1.rst)
   * - DR-22
     - The requirements' known-risk paths were not reported by name, and
       the specification still planned early offsets for the first two.
     - moderate
     - Each path is reported by name from the sign-off exports, and the
       specification says which RTL choices made the offsets unnecessary.
     - ``scripts/risk_paths.tcl`` in ``make checks``, every group met
       (specification, Clock tree and scheduled skew)
   * - DR-23
     - The skew table had one row per schedule pattern, not per offset
       clock pin, took its hold cost at SS, and the top tree's 10 ps lead
       was not counted anywhere.
     - moderate
     - One row per offset clock pin with hold from a run at FF. The lead
       is counted inside the 100 ps skew across the hierarchy and has no
       row.
     - ``make checks-bohol_hbf`` and ``checks-flat``, runs/skew_table.csv
   * - DR-24
     - The plan's size (24,000 cells a partition, 10,000 at the top) was
       off by 44% and 70% and was still quoted.
     - minor
     - The specification's Size section gives the synthesized count of
       every unit against the plan, and why it differs.
     - ``scripts/unit_size.py`` on the clean build
   * - DR-25
     - Four of the five surviving mutants were argued equivalent by
       reasoning only.
     - moderate
     - Each of the five is proved equivalent by k-induction on a miter of its module
       and a mutated copy, under the interface's input rules.
     - ``make proofs`` in CI, 5 of 5 proved (runs/mutants.rst)
   * - DR-26
     - The top's flow chose the reference registers of its port budgets
       before its spine and register-tree delay were built, so its repair
       worked to budgets that counted from a register chosen on another
       tree.
     - minor
     - The constraints are read again, with the tree built, just before
       repair. Sign-off reads them afresh on the final database and was not
       affected.
     - ``cts_repair_bohol_hbf.tcl`` reports the reference against the mean
       (runs/top-r7.rst, runs/top-r8.rst)
   * - DR-27
     - The two levels' lane budgets do not add up in the top's own timing.
       The top has no register on ``dfe_clk``, so its lane budget counts
       from the port's edge, 94 ps before the partition's mean arrival.
     - minor
     - The budget views keep the lane outputs' arcs, and the flat run, which
       counts both budgets from the partition's registers, judges them.
     - ``scripts/flat_correlation.py``, lane group (runs/top-r8.rst)
   * - DR-28
     - The core grid's straps stop about 1.5 um from each partition, so the
       rails of the two rows beyond the partition's halo are fed only from
       the die's edges. Run top-r6 had almost no current there, but in run
       top-r7 a clock buffer on that row dropped VSS by 117 mV (16.8%).
     - serious
     - The top's grid script puts a placement blockage on those rows.
     - sign-off ir (runs/top-r9.rst)
   * - DR-29
     - The partition's budgets leave the south strip no delay that meets
       both the modulator inputs' setup and their hold, and the hold
       buffers that the budget views' early arcs call for on the partition
       outputs cost those outputs their setup share. The north outputs and
       modulator outputs overrun by up to 44.1 ps and the modulator inputs'
       hold by 2.0 ps, and the top's hold buffers reach 11.72% of its cell
       area.
     - serious
     - The partition's north and modulator outputs leave the top 600 ps
       and keep their data 35 ps after its edge, and its modulator inputs
       may change 15 ps before it (Bohol-HBF specification, Partition views
       and budgets), within the partition's own margin. The top's hold
       buffers fell to 7.09% (top-rc1) and 6.41% (top-rc2). The shift
       mode's minimums equal the functional ones, and every budget of
       both modes holds in the flat run of top-rc2 and hs-rc2.
     - ``scripts/flat_correlation.py`` and ``scripts/cell_mix.py`` on runs
       top-rc2 and hs-rc2, and top-rc1 and hs-rc1 before them
       (runs/release-1.0.rst), trial top-b1
   * - DR-30
     - Sign-off fed the top's supplies along the whole length of every M9
       strap, because its configuration named no sources. The top's 2% was
       never judged with the plan's bumps 35 um apart, and run top-r9 read
       1.82% that way.
     - serious
     - ``scripts/bump_sources.py`` writes each rail's bump array from the
       M9 straps, sign-off feeds the top there, and ``make checks-bohol_hbf``
       fails if the committed array is not the routed top's.
     - sign-off ir, 1.90% on top-r9 (runs/ir-bumps.rst)
   * - DR-31
     - The top's own timing models, as ``write_timing_model`` writes them,
       disagreed with the routed top at 2,186 of 2,972 figures at SS: input
       checks up to 33.3 ps optimistic, the reset bound 148.3 ps, and early
       clock-to-output up to 111.4 ps late, which hides hold at the chip.
     - serious
     - The hand-off corrects the top's views like the partition's and
       checks them in full before collecting them.
     - ``scripts/view_check.tcl`` with ``VC_LEVEL=bohol_hbf``
       (runs/handoff.rst)
   * - DR-32
     - Release 1.0's views do not rebuild from its commit. A clean build of
       6a1e42d gave the partition of hs-rc1 (+10.17 ps of setup) and not the
       released hs-rc2 (+4.46 ps), and ``rebuilt`` failed at both levels.
       The global route stage's timing repair, on 8 threads, came out
       differently in each of three runs from one database.
     - serious
     - Global route runs on one thread at both levels, which gave one
       database in three runs. Each build stage records its host and tools,
       and the hand-off manifest lists them.
     - ``scripts/stage_compare.py`` on runs det-a and det-b, the global
       route repeats, and two clean builds of the release commit
       (runs/release-1.0.1.rst)
   * - DR-33
     - Several bars were met by less than two builds of one commit differ:
       the partition's setup by 4.5 ps, the top's slew by 7.6 ps, and the
       modulator inputs' budget by 1.1 ps (over it by 0.7 ps in the
       rebuild).
     - serious
     - The flow closes setup, hold and slew with guard bands over the bars,
       in the ECO and after the tree (Bohol-HBF specification, Guard
       bands). No bar moves.
     - the release builds' figures against the guard bands
       (runs/release-1.0.1.rst)
   * - DR-34
     - Four partition budgets left the top under 11 ps: the modulator
       inputs, the north outputs, the scan inputs and the lane outputs.
       The top cannot shorten the modulator inputs' path, which is the
       chip's 450 ps and one strip buffer.
     - serious
     - The budgets moved to the partition's side: 520, 620, 540 and
       1100 ps (Bohol-HBF specification, Partition views and budgets).
     - ``scripts/flat_correlation.py`` on the release builds
   * - DR-35
     - The README and release notes named a tag ``v1.0`` that the landed
       repository does not carry, and said the five surviving mutants were
       proved equivalent, while two of the proofs leave out part of the
       legal inputs.
     - minor
     - The documents name the release commits, and the mutant row says
       which proofs are partial (runs/mutants.rst).
     - README, release notes

   * - DR-36
     - A lane reset alone, late in a symbol or just after a held
       release, restarted that lane 7 to 50 ns behind the other three
       for good, and its modulator was held off by up to 23 samples. The
       lane FIFO stored again from the next symbol that the read side
       began, which was held behind the release.
     - serious
     - While the lane FIFO discards, a release begins the next symbol at
       once, and only such a symbol marks the sample at which the FIFO
       stores again (Bohol-HBF interface, Resets and Symbol release).
     - ``+test=dfe_reset`` (its lane restart phase), and the same at TAPS
       5 to 8 by hand (runs/rtl-1.0.1.rst)
   * - DR-37
     - After a core reset, taps before the first sample stored since the
       reset read words from before it, so lanes sent up to 247 nonzero
       samples from all-zero input, and unknown values from power-up.
     - serious
     - Such taps read as zero until the line has wrapped (Bohol-HBF
       interface, Returned samples and the delay line).
     - ``+test=core_reset`` (its stale line phase), and TAPS 5 to 8 by
       hand (runs/rtl-1.0.1.rst)
   * - DR-38
     - A core reset after the core acknowledged a read restarted the
       access and reloaded ``read_data`` while the register port could
       take it, so ``csr_rdata`` could catch bits in transition.
     - serious
     - The core acknowledges such a request again with the read data it
       held. The port asserts that the data are stable over the
       ``reg_clk`` cycle before the edge that takes them.
     - ``+test=reg_reset`` (its read under core reset phase) with the
       assertion in ``hbf_csr_port``
   * - DR-39
     - The top's static crossing named the partitions' whole read-data
       bus, so 100 bits that carry data were waived unverified.
     - minor
     - The entry names bits 31 to 25 of each partition.
     - sign-off crossings of the top on the release builds
   * - DR-40
     - The top's SDC said that sign-off times ``scan_en``, while both
       sign-off modes hold it by case analysis.
     - minor
     - The comment says that only the flow bounds it, and the
       integration notes give the tester two shift cycles of hold around
       capture (Bohol-HBF integration notes, Scan).
     - the integration notes
   * - DR-41
     - The top's register bus registers behind its access clock gate
       came 70 ps after the top's mean arrival, for 117.5 ps of skew
       against 100 and 522.1 ps of the north inputs' 500 ps budget in
       the flat run. The gate was an ICGx1 RVT cell with 92.9 ps of
       delay at SS.
     - serious
     - The top's tree repair sets its clock gates to ICGx2 SLVT.
     - checks-bohol_hbf and checks-flat on the release builds
   * - DR-42
     - A lane restart that began in the cycle after the read side had
       decided an issue for the symbol it left sent that issue with the
       new symbol's index and delay, unchecked against the stored count,
       so the lane could restart with a sample interpolated from words
       not yet written.
     - serious
     - A symbol begin drops the issue decided in the same cycle.
     - ``+test=dfe_reset`` (its opening restart after an issue), and
       ``bank1_write``'s counterexample (runs/mutants.rst)
   * - DR-43
     - The flow's Vt recovery timed the nets of swapped cells without
       their wire parasitics, saw a false loss on a capture clock leaf
       and stopped the partition's global route.
     - minor
     - Parasitics are estimated again after each batch of swaps.
     - the partition's global route on the release build
       (runs/rtl-1.0.1.rst)
   * - DR-44
     - The floorplan derived the partition's outline from each netlist,
       so the repairs' 42 um2 of cells made the die two rows taller than
       the outline fixed at RTL freeze (10,172 um2 against 10,106).
     - serious
     - ``floorplan.py`` holds the frozen outlines of both levels and
       stops if the netlist fills more than 57% of the partition's core.
     - sign-off goals of the partition on run hs-rc8
   * - DR-45
     - The tree builder balanced the partition's 59 clock gates against
       its register tree from its own estimate of each gated branch and
       missed by up to 85 ps at SS; the global route's repair then swapped
       three tree buffers to SLVT. The partition's skew was 93.9 ps
       against 80, and 119.6 ps across the hierarchy against 100.
     - serious
     - After the tree, groups of sinks under one gate or leaf that are
       more than 45 ps early get delay buffers ahead of their gate or
       leaf, and the tree's buffers and inverters are marked
       do-not-touch for the later repairs.
     - checks-hbf_subarray and checks-flat on runs hs-rc8 and top-rc8
   * - DR-46
     - The register bus's registers that broadcast write data and
       address to the four partitions sat beside the register port at
       the east edge, over 400 um from ``u_subarray0``, whose north
       inputs then used 511.9 ps of their 500 ps budget in the flat run.
       The top's flow saw the path 27.7 ps short of the budget view and
       did not mend it, and its ECO times the sign-off views, which
       carry no budget.
     - serious
     - After global placement the flow moves those registers, with the
       inverters and buffers behind them, to rows above the middle of
       the partition row.
     - checks-flat (correlation) on runs hs-rc8 and top-rc8
   * - DR-47
     - Each weight SRAM was clocked from a tap on the register tree
       through one wire to a buffer beside its pin, chosen on placement
       estimates. Where that wire ran 140 and 150 um, routing made the
       branch 33 and 23 ps later than estimated, and the ECO, which could
       only swap the flavours of the branch's two buffers, left
       ``u_sram1`` 41.7 ps before the register mean against the
       scheduled 60 ps, outside the skew table's 15 ps match.
     - serious
     - Each SRAM's branch has a buffer at least every 40 um and at least
       three segments, all LVT, and the ECO moves every buffer of the
       branch by flavour steps towards the planned offset.
     - checks-bohol_hbf and checks-flat (clock tree) on runs hs-rc9 and
       top-rc9

DR-19 needs no change to the RTL. The integration side is given in the
Bohol-HBF integration notes, Port budgets.
