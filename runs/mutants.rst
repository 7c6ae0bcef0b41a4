Surviving mutants and their equivalence proofs
==============================================

Sign-off's mutant check leaves five survivors on the current RTL and
testbench, three at the partition level and two at the top. We proved each
of them equivalent to the original under the legal inputs, on a miter of a
copy of the module and a mutated copy, by k-induction in SymbiYosys
(``smtbmc`` with Yices). ``formal/run_proofs.py`` makes the mutated copies
outside the sources, runs the five proofs with a time limit and prints
PROVED, FAILED or UNDECIDED for each. The testbench is unchanged.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - proof
     - depth
     - time
   * - partition 0
     - ``sample_first`` register inverted at its output, so it toggles on
       every cycle without an issue (hbf_sample_read.sv:216)
     - ``sample_first``: read side and tap window, no input rule needed
     - 8
     - 15.4 s
   * - partition 29
     - rounding constant of ``c_0`` reads 160 instead of 128
       (hbf_farrow.sv:91)
     - ``farrow_rounding``: ``hbf_farrow``, no input rule needed
     - 12
     - 1.8 s
   * - partition 91
     - ``products_first`` takes the inverse of its next value, so it toggles
       between loads (hbf_weighting.sv:112)
     - ``products_first``: ``hbf_weighting``, pair spacing
     - 8
     - 1.2 s
   * - top 13
     - test enable of the register bus access clock gate inverted
       (clock_gate.sv:9, at ``u_register_bus.u_access_gate``)
     - ``access_gate``: ``hbf_register_bus`` with ``hbf_top_registers``,
       ``scan_en`` low, port hold, partition response timing
     - 16 half cycles
     - 5.5 s
   * - top 113
     - ``in_index[1]`` stuck at 1 in the bank 1 write enable, so bank 1 is
       also written with bank 0's words (hbf_sample_write.sv:84, drawn in
       ``u_subarray1``)
     - ``bank1_write``: write side, read side and tap window with the banks
       abstracted, reset at start-up only
     - 8
     - 8.1 s

Depth is the induction length in cycles of ``core_clk``, which is also the
length of the base case from reset. Times are from one run of
``python3 formal/run_proofs.py`` on this machine.

How the proofs are built
------------------------

Each miter holds the original module and its mutated copy with the same
inputs, and asserts in every cycle that all their outputs are equal. Both
copies start from one arbitrary state and are reset in the first cycle
(two cycles for ``bank1_write``, the shortest internal reset that the
Bohol-HBF interface, Resets, gives). Yosys merges the registers of the two
copies that have the same inputs, which is exact under that common start
and leaves the solver only the logic behind the mutated register. Helper
invariants name the remaining registers of both copies and the relation
that the mutated one keeps to its original. The design's own immediate
assertions are removed in the miter. They are the design's checks, not
part of the equivalence.

Partition 0 and 91 are the same kind of mutant. The flop shows its inverse
and toggles when it does not load, so it is right again after an odd
number of cycles. ``sample_first`` is loaded at an issue and read by the
tap window two cycles later, and issues are never on adjacent cycles, which
the read side ensures by itself, so this proof needs no input rule. Since
``sample_first`` has no reader but the tap window, the miter holds the read
side and the window, and compares every other output of the read side as
well. ``products_first`` is read one cycle after the imaginary products, and
that is right only because RE pairs arrive at least two cycles apart
(Bohol-HBF specification, Partition ports, ``re_valid``), which is the
proof's one assumption.

Partition 29 needs no helper in the end. Row 0 of the 4-tap table is 16384
at tap 1 and 0 elsewhere, so the low 14 bits of the ``c_0`` sum are zero.
Yosys's constant propagation finds this and merges the two copies' ``c_0``
before the solver starts. The helpers that state it (the sum is a multiple
of 256, and the registers on the path of ``c_0`` agree once the power-up sum
has passed) stay in the miter and pass.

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
proof shows that no tap takes that word. One read side serves both
write sides, since every write-side output that it reads is asserted equal.
The abstraction leaves out the stored values, which need not be modelled
because the proof holds for any of them, and it leaves out core resets after
start-up. The delay line keeps its contents through a core reset, so an
entry that differs at the reset can be read by the first outputs after it.
Those outputs read samples from before the reset, which the Bohol-HBF
interface does not specify and the testbench does not check. The proof does
not cover that case.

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

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - mutants, all
     - mutants, control
     - survivors
   * - ``hbf_subarray``
     - ``signoff run signoff/hbf_subarray.toml --only bench,mutants -j 3``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 0, 29, 91
   * - ``hbf_subarray``
     - ``signoff run signoff/hbf_subarray.toml --only bench,coverage,mutants -j 3``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 0, 29, 91
   * - ``bohol_hbf``
     - ``signoff run signoff/bohol_hbf.toml --only bench,mutants -j 3``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%), after 5 replaced by sign-off's own proofs
     - 13, 113
   * - ``bohol_hbf``
     - ``signoff run signoff/bohol_hbf.toml --only bench,coverage,mutants -j 3``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%), after 5 replaced by sign-off's own proofs
     - 13, 113

The second run at each level is the one after the proofs. Since the
testbench did not change, the figures are the same, and sign-off still
lists the five as survivors, because its count does not read our proofs.
Sign-off's own equivalence analysis did not settle any of the five. The
partition's coverage in that run is 98.4% of lines and 96.5% of branches,
and the top's 98.6% and 97.3%. Every bench run passed. The partition's
twelve runs took 7.6 s of simulation and the top's 6.9 s (sign-off's
figure).

No new bench run was added. The bench already has twelve runs, the most
that sign-off allows.
