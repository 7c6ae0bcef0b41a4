Partition rebuilt with its own bench: hs-rc10
=============================================

73e8249 adds the partition's own bench (``tb/hbf_subarray_tb.sv``) as an
extra bench of ``signoff/hbf_subarray.toml`` and a ``[[fault]]`` that plants
``cfg_rvalid`` high during a core reset and needs ``make ci-bench-partition``
to fail on it. The RTL and flow are those of c0a8af7. We built the partition
once more so that a whole sign-off run and a ``--release`` run include both.

``make signoff-hbf_subarray NUM_CORES=8`` ran in a fresh checkout of 73e8249
with an empty build folder, 06:14 to 07:38 UTC, then
``make handoff-views-hbf_subarray NUM_CORES=8``. The six hand-off views came
out byte for byte those committed (the third build in a row to do so), so
nothing of the layout was committed again. The whole run failed only
``rebuilt``, because ``make signoff-hbf_subarray`` does not write the
hand-off views that it compares. ``signoff run --release -j 8`` after the
views were written gave::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 736 s
    PASS  faults       1 of 1 items passed, 31 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hbf_subarray: 31 passed; not applicable: frozen, antenna, levels

The fault's own log in the same run ends with::

    TAPS 4 reset        FAIL  (ERROR 299.500 ns: cycle 299: cfg_rvalid 1 with no request two cycles earlier (core logic in reset))
    TAPS 8 registers    PASS
    TAPS 8 reset        FAIL  (ERROR 299.500 ns: cycle 299: cfg_rvalid 1 with no request two cycles earlier (core logic in reset))
    bench_taps: FAIL: 2 of 4 passed

.. list-table::
   :header-rows: 1

   * - figure
     - hs-rc9 (c0a8af7)
     - hs-rc10 (73e8249)
   * - setup WNS, SS
     - +11.3 ps
     - +11.3 ps
   * - hold WNS, FF
     - +6.2 ps
     - +6.2 ps
   * - cell area
     - 5,032.7 um2
     - 5,032.7 um2
   * - power (estimate)
     - 35.08 mW
     - 35.08 mW
   * - checks passed at ``--release``
     - 30 (faults not applicable)
     - 31

Coverage and mutant figures bind at a release on the top's bench alone and
did not move: lines 98.5%, branches 96.6%, mutants 93.3% and 95%. Our own
checks (``make checks-hbf_subarray``) were not run on this build. The top
was not built or signed off again at 73e8249, and its figures stay those of
top-rc9.
