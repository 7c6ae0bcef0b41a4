Mutants of the first passing testbench
======================================

``signoff run ... --only bench,mutants`` at both levels, first with the
testbench as written, then with two runs strengthened for the survivors. The
bar is 26 of 30 drawn mutants and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - level
     - bench as written
     - bench now
     - survivors now
   * - ``hbf_subarray``
     - 28/30, control 18/20
     - 29/30, control 19/20 (28/30 after the renames of f528794)
     - 0, 91 (and 29 after the renames)
   * - ``bohol_hbf``
     - 28/30, control 17/20
     - 29/30, control 19/20
     - 13, 113

Five survivors got better tests. ``modulator_gaps`` now returns samples at a
third of the lane rate while the delay climbs from below one sample, which
catches a read side that starts before its samples are stored (partition 23,
top 16 and 97), and ends with stall rounds on every modulator that fill the
elastic buffer from each entry in turn (partition 94). ``core_reset`` now ends
with four core reset pulses shorter than a cycle in mid-symbol, after each of
which every lane must start its next symbol (top 104, an output-queue history
without reset).

The four that remained before the renames change no port behaviour at
``TAPS`` = 4 under legal inputs, by reasoning from the RTL rather than a
proof:

* partition 0, ``sample_first`` inverted: the flop toggles on idle cycles and
  is always read an even number of cycles after its load at 4 taps.
* partition 91, ``products_first`` inverted: the same toggle, read two cycles
  after the load, wrong only for pairs on adjacent cycles, which the top
  never issues.
* top 13, the register bus access gate held open by its test enable: the
  access registers reload values that already equal theirs while an access is
  decoded, and change only after the access has finished.
* top 113, bank 1 also written with bank 0's words: it overwrites samples 487
  or more behind the read index, while the oldest sample in use is 482 behind
  it at the 480.0 delay limit.

The sample path's renames changed the text of some expressions, so the draw
at the partition level moved and picked mutant 29: the rounding constant of
the Farrow sum ``c_0`` read as 160 instead of 128. Row 0 of the 4-tap table is
16384 at the centre tap and 0 elsewhere, so that sum is always a multiple of
256 and the constant can never change ``c_0``. An induction proof on a copy of
``hbf_farrow`` with the assertion that the row-0 sum is a multiple of 256
succeeded at depth 1, and the same assertion for row 1 fails at once. The same
change on rows 1 or 3 fails 9 of the 12 runs, so the bench covers the rows
where the constant matters.

The bench's twelve runs take 6.1 s at the partition level and 6.5 s at the
top (sign-off's own timing).
