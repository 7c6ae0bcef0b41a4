Surviving mutants and their equivalence proofs
==============================================

Sign-off's mutant check leaves six survivors on the RTL of a7ffed3 and the
testbench of f9e3a4b, three at the partition level (0, 10, 91) and three at
the top (13, 25, 113). Top 96, a survivor on the RTL of aa61cc7, is set
aside by the check on a7ffed3, and its proof stays. We proved each of them
equivalent to the original under the legal inputs, less the cases
that the proofs of top 13 and top 113 leave out (see below), on a miter of
a copy of the module and a mutated copy, by k-induction in SymbiYosys
(``smtbmc`` with Yices). ``formal/run_proofs.py`` makes the mutated copies
outside the sources, runs the proofs with a time limit and prints PROVED,
FAILED or UNDECIDED for each.

The draw changed with the lane restart RTL. Survivors 10 at the partition
level and 25 and 96 at the top are new. The partition's mutant 29 of the
earlier draw, which the ``farrow_rounding`` proof covers, is no longer drawn
under that number (mutant 29 is now ``products_first`` stuck at 1, which the
testbench catches). We keep that proof, labelled with the earlier number.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - proof
     - depth
     - time
   * - partition 0
     - ``sample_first`` register inverted at its output, so it toggles on
       every cycle without an issue (hbf_sample_read.sv:246)
     - ``sample_first``: read side and tap window, no input rule needed
     - 8
     - 6.8 s
   * - partition 10
     - ``out_valid`` stuck at 1 in ``restart_arrived``, which becomes the
       queue's ``out_first`` alone (hbf_sample_path.sv:129)
     - ``restart_arrived``: write side and two read sides, the rest of the
       sample path as a sample channel, symbol length
     - 8
     - 4.3 s
   * - partition 29 of the earlier draw
     - rounding constant of ``c_0`` reads 160 instead of 128
       (hbf_farrow.sv:91)
     - ``farrow_rounding``: ``hbf_farrow``, no input rule needed
     - 12
     - 0.7 s
   * - partition 91
     - ``products_first`` takes the inverse of its next value, so it toggles
       between loads (hbf_weighting.sv:112)
     - ``products_first``: ``hbf_weighting``, pair spacing
     - 8
     - 0.5 s
   * - top 13
     - test enable of the register bus access clock gate inverted
       (clock_gate.sv:9, at ``u_register_bus.u_access_gate``)
     - ``access_gate``: ``hbf_register_bus`` with ``hbf_top_registers``,
       ``scan_en`` low, port hold, partition response timing
     - 16 half cycles
     - 2.1 s
   * - top 25
     - ``restart_arrived`` stuck at 1 (hbf_sample_path.sv:129, drawn in
       ``u_subarray1``)
     - ``restart_stuck``: as ``restart_arrived``
     - 8
     - 5.0 s
   * - top 96
     - ``mid_valid`` of the last Horner step left out of the reset
       (hbf_horner_stage.sv:58, drawn in ``u_subarray1`` at ``g_step[3]``)
     - ``horner_valid``: ``hbf_farrow``, reset length
     - 8
     - 0.9 s
   * - top 113
     - ``in_index[1]`` stuck at 1 in the bank 1 write enable, so bank 1 is
       also written with bank 0's words (hbf_sample_write.sv:87, drawn in
       ``u_subarray1``)
     - ``bank1_write``: write side, read side and tap window with the banks
       abstracted, reset at start-up only, no lane restart
     - 8
     - 2.4 s

Depth is the induction length in cycles of ``core_clk``, which is also the
length of the base case from reset. Times are from one run of
``python3 formal/run_proofs.py --out build/formal`` on this machine, which
printed "8 of 8 proofs PROVED".

How the proofs are built
------------------------

Each miter holds the original module and its mutated copy with the same
inputs, and asserts in every cycle that all their outputs are equal. Both
copies start from one arbitrary state and are reset in the first cycle
(two cycles for ``bank1_write``, ``restart_arrived``, ``restart_stuck`` and
``horner_valid``, the shortest internal reset that the Bohol-HBF interface,
Resets, gives). Yosys merges the registers of the two copies that have the
same inputs, which is exact under that common start and leaves the solver
only the logic behind the mutated register. Helper invariants name the
remaining registers of both copies and the relation that the mutated one
keeps to its original. The design's own immediate assertions are removed in
the miter. They are the design's checks, not part of the equivalence.

Partition 0 and 91 are the same kind of mutant. The flop shows its inverse
and toggles when it does not load, so it is right again after an odd
number of cycles. ``sample_first`` is loaded at an issue and read by the
tap window two cycles later, and issues are never on adjacent cycles, which
the read side ensures by itself, so this proof needs no input rule. Since
``sample_first`` has no reader but the tap window, the miter holds the read
side and the window, and compares every other output of the read side as
well. The read side's lane restart inputs (``discarding`` and
``restart_arrived``), ``wrapped`` and the window's ``sample_base`` are free
inputs of the miter, shared by both copies. ``products_first`` is read one
cycle after the imaginary products, and that is right only because RE pairs
arrive at least two cycles apart (Bohol-HBF specification, Partition ports,
``re_valid``), which is the proof's one assumption.

Partition 10 and top 25 change how a pending lane restart is cleared. A
release that begins a symbol while the lane FIFO discards sets
``restart_pending``, and the original clears it when the symbol's first
sample leaves the output queue (``out_valid & out_first``). Partition 10
also clears it whenever the queue's ``out_first`` register, which is not
reset and holds the last sample sent, is still high. Top 25 clears it one
cycle after it is set. The flag is read only by a release that finds the
read side busy and a symbol start taken, and no such release can come while
the original's flag is set. Every sample issued after the restart holds a
credit until it has left the queue, so at most 24 of them are issued before
the first one leaves. The write side stays at most 24 samples ahead of the
read index, so no sample beyond 48 past the restart's mark is taken, and
the next mark is at least 64 samples away. The proof takes three rules:

* A returned sample with ``modN_smp_first`` is taken at least 64 samples
  after the previous one (Bohol-HBF interface, Returned samples and the
  delay line).
* ``out_space`` counts free entries of the 16-entry lane FIFO, so it is at
  most 16 (Bohol-HBF interface, DFE lanes).
* Every reset lasts at least two cycles (Bohol-HBF interface, Resets).

One write side serves both read sides, because every read-side output that
it reads is asserted equal. The tap window, interpolator, rotator and
output queue are replaced by a channel that passes each issued sample with
its first flag to the queue output in issue order, at any pace, and raises
``retire`` two cycles after the sample leaves, as ``hbf_output_queue`` does.
The channel's ``out_first`` keeps its value through a reset. The real path
is a fixed-latency pipeline and a FIFO, so it keeps the order and the flag.
That it loses no sample rests on the queue never overflowing, which is the
queue's own assertion. The bench runs check it in simulation, and no proof
covers it. The two proofs run at ``TAPS`` 4, the design's value.

Top 96 lets the last Horner step's ``mid_valid`` follow its input during a
reset. Sign-off's text names the reset net after one of its aliases
(``g_step[1].u_stage.rst``), and its mutated netlist drops the reset of the
one register ``g_step[3].u_stage.mid_valid``. A reset of two cycles clears the step before it in the first cycle,
so ``mid_valid`` is low again after the second, and only the step's
``out_side`` may take one extra load during the reset. The next in-phase
half overwrites it before the step raises ``out_valid`` again. The miter
compares every output of ``hbf_farrow`` in every cycle, except
``tail_side``, which is compared in the cycles with ``tail_strobe``, because
``hbf_sine_table`` loads it only then. The mutant is drawn in one instance
of the shared step, so the driver makes a mutated copy of
``hbf_horner_stage`` and a copy of ``hbf_farrow`` that uses it in the last
step alone (``formal/horner_stage_pick.sv``). The proof's one rule is the
two-cycle reset (Bohol-HBF interface, Resets).

Partition 29 of the earlier draw needs no helper in the end. Row 0 of the
4-tap table is 16384 at tap 1 and 0 elsewhere, so the low 14 bits of the
``c_0`` sum are zero. Yosys's constant propagation finds this and merges the
two copies' ``c_0`` before the solver starts. The helpers that state it (the
sum is a multiple of 256, and the registers on the path of ``c_0`` agree
once the power-up sum has passed) stay in the miter and pass.

Top 13 holds the access registers open, so they reload the port's values in
every cycle. The proof takes three rules:

* ``scan_en`` is low in functional operation (Bohol-HBF specification,
  Clocks, resets and modes). Shift mode is not covered.
* The port's ``write``, ``address`` and write data change only at a
  ``reg_clk`` edge with the port's request low, so at the edge that raises
  the request or at least 19 core cycles after it fell (Bohol-HBF
  interface, Register port, as ``hbf_csr_port`` implements it).
* Each partition answers ``cfg_valid`` with ``cfg_rvalid`` exactly two
  cycles later, unless a core reset intervenes (Bohol-HBF specification,
  Partition ports).

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are compared only in cycles
with ``cfg_valid``, because ``hbf_registers`` takes them only then. Both
copies get the same partition read data. The kit's clock gate is replaced by
a model written from its function (``formal/icg_model.sv``), and the proof
runs on half cycles of ``core_clk``, with the inputs changing only at its
rising edge.

Top 113 writes bank 1 with the even word as well, so the bank 1 entry
that holds the two samples after the newest word differs until the odd word
arrives. The proof abstracts both banks. Read data are free values, shared
by the two copies, and the mutant's bank 1 word is a separate free value
whenever the read address is that differing entry. The proof shows that
there is never more than one such entry, and that both copies' tap windows
give equal outputs. The read side does fetch the differing entry, with the
window's second pair (a cover run reached such a read in cycle 9), and the
proof shows that no tap takes that word. One read side serves both write
sides, since every write-side output that it reads is asserted equal.
The abstraction leaves out the stored values, which need not be modelled
because the proof holds for any of them, and it leaves out core resets after
start-up. The delay line keeps its contents through a core reset, so an
entry that differs at the reset can be read by the first outputs after it.
Those outputs read samples from before the reset, which the Bohol-HBF
interface does not specify and the testbench does not check. The proof does
not cover that case.

The ``bank1_write`` miter also leaves the read side's ``discarding`` and
``restart_arrived`` and the windows' ``sample_base`` unconnected, as it was
written before these ports existed. Yosys reads an open input as x and the
tools reduce it to a constant, so the proof leaves out lane restarts and the
zero rule for taps before the first stored sample. We tried it with those
ports connected as free inputs and the symbol-length rule added. The base
case then holds for 16 cycles, but the induction fails, and its trace starts
a restart in the cycle after the read side has decided an issue for the
previous symbol. That issue then goes out with the new symbol's read index
and delay, without the check that its window is stored.

A bounded check from reset shows that legal inputs reach this. It holds
the write side, the read side and the sample channel of ``restart_arrived``
under that proof's three rules, and asserts that every issue finds the
samples of its window stored (``stored_reach`` above 2 at ``TAPS`` 4). It
failed in cycle 92 of 100. The read side is at sample 42 of a symbol with
a delay of about 252.6 samples while the lane FIFO discards. The symbol
start at sample 64 is taken, the modulator pauses, and the release in the
next cycle restarts at sample 64 with ``DELAY`` 0. The issue that follows
reads samples 63 to 66 with only 0 to 63 stored, so the restarted lane's
first sample is interpolated from words not yet written. That breaks the
Bohol-HBF interface, Returned samples and the delay line (an output sample
is produced only after its window has been stored). The check was run by
hand on a copy of the miter and is not part of ``formal/run_proofs.py``.

We then saw it at the lane port, in a run by hand on a copy of the
testbench with one added scenario. Lane 1 is held in reset over the first
release of a 1024-sample symbol, with ``RELEASE_LATENCY`` 1, and leaves it
before the next symbol start. Partition 1 gets ``DELAY`` 0.5 with a commit,
modulator 1 pauses for 60 cycles right after the next ``mod1_smp_first``
sample, and the strobe is timed so that the release comes 9 cycles after
that sample was taken. Lane 1's first sample after the restart was
I 14434 Q 10852, where the specification gives I 11736 Q -2280, and the run
ended in BENCH FAIL. The same scenario without the pause passed, with lane 1
restarting on that release's symbol. The scenario is not in
``tb/bohol_hbf_tb.sv``, because it fails on the current RTL. The RTL was not
changed.

Seen to fail
------------

We ran the driver on copies of ``formal/`` with one rule removed:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - pair-spacing assumption removed from ``products_first``
     - FAILED, helper ``!(input_valid && real_products_valid)`` broken in
       cycle 3 of the base case; with ``access_gate`` beside it the driver
       printed "1 of 2 proofs PROVED" and exited 1
   * - port-hold assumption removed from ``access_gate``
     - FAILED, ``cfg_write`` and ``cfg_addr`` differ in half cycle 5
   * - the 160 moved from row 0 to row 1 of ``farrow_rounding``
     - FAILED in cycle 9
   * - core resets allowed after start-up in ``bank1_write``
     - FAILED in cycle 5, on the write-side helpers
   * - symbol-length rule removed from ``restart_arrived`` and
       ``restart_stuck``
     - both FAILED in cycle 5 of the base case, on the helper that no
       symbol start is taken while a mark waits; with the helpers removed
       as well, a 30-cycle bounded check of each (``mode bmc``) found the
       read sides' outputs differing in cycle 7
   * - two-cycle reset rule removed from ``formal/reset_rule.sv``
     - ``restart_arrived`` and ``restart_stuck`` FAILED in cycle 5 of the
       base case, on the write-side helpers that relate ``write_index``,
       ``in_index`` and ``accepted``;
       ``horner_valid`` was UNDECIDED at depth 8 (the base case is too short
       for a one-cycle reset behind a full pipeline, and the induction fails
       on the ``mid_valid`` helper), and with its helpers removed a 30-cycle
       bounded check found ``tail_strobe`` differing in cycle 10

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - survivors
   * - ``hbf_subarray``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 0, 10, 91
   * - ``bohol_hbf``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%), after 4 replaced by sign-off's own proofs
     - 13, 25, 96, 113

Both rows are from ``signoff run signoff/hbf_subarray.toml --only
lock,design,bench,coverage,mutants`` and the same for
``signoff/bohol_hbf.toml``, with ``--out`` under ``build/signoff/`` and
``-j 2`` each, on the RTL and testbench of 010fc8c, which this change
leaves as they are. Every check passed. Sign-off still lists the seven as
survivors, because its count does not read our proofs, and its own
equivalence analysis settled none of them. The partition's coverage in that
run is 98.5% of lines and 96.6% of branches, and the top's 98.7% and 97.4%.
Every bench run passed, in 5.1 s of simulation for the partition's twelve
runs and 4.9 s for the top's (sign-off's figure). An earlier run of the top
on the same sources, at ``-j 4``, gave the same verdict for every mutant.

On a7ffed3 with the bench of f9e3a4b the same runs (``-j 2``) gave
93.3% of all and 95% of the control mutants at both levels, with the
survivors above, and every check passed. ``python3 formal/run_proofs.py``
gave 8 of 8 PROVED on that RTL.

Open items
----------

* The lane restart fault above is fixed in a7ffed3, and ``+test=dfe_reset``
  opens with the scenario of the hand run (runs/rtl-1.0.1.rst). The
  bounded check was not run again on a7ffed3.
* ``bank1_write`` leaves out lane restarts and the zero rule, and core
  resets after start-up.
* The queue's no-overflow assertion, on which the sample channel of
  ``restart_arrived`` and ``restart_stuck`` rests, is checked only in
  simulation.
