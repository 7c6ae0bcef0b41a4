RTL repairs after the 1.0.1 candidate
=====================================

Three faults were found in the RTL of the candidate at e17dcfa. The
repairs are in aa61cc7, with one more fix to the lane restart in a7ffed3,
and the testbench runs that show them are in 010fc8c and f9e3a4b. The
table below compares the bench of 010fc8c on the RTL of e17dcfa (old) and
of aa61cc7 (new), with ``scripts/bench_taps.py`` building it in Verilator
for each TAPS.

Lane restart after a lane reset
-------------------------------

Normally the read side is paced by the lane FIFO's space, so it is still
producing the previous symbol when the release comes, and the release is
held for 10 to 20 cycles. After a lane reset the FIFO stored again from the
first sample of the next symbol that the read side began, so a lane reset
late in a symbol, or just after a held release, restarted the lane behind
the others by the hold. The late lane then paced its read side later
still, and every further reset added to the offset.

The fix lets a release begin the next symbol at once while the lane FIFO
discards, and only such a symbol carries the first flag at which the FIFO
stores again (``hbf_sample_read``, ``restart_pending`` until the marked
sample leaves the output queue). ``+test=dfe_reset`` resets single lanes
at 0.9 of a symbol after a release and 2 ns after a release, and requires
every lane to start each later symbol within two lane periods of the lanes
never reset, with its modulator held off no more than theirs.

Restart after a decided issue
-----------------------------

The restart itself had a fault, found after aa61cc7. The read side
decides each issue one cycle ahead, and a restart begins while it is
busy, so a restart could meet an issue decided for the symbol it left.
That issue went out with the new symbol's read index and delay, without
the check that its window is stored. The ``bank1_write`` proof, with the
read side's restart ports connected, failed in induction on this trace,
and a bounded check from reset under legal inputs reached it in cycle 92
(runs/mutants.rst). a7ffed3 drops the issue decided in the cycle of a
symbol begin.

The ``dfe_reset`` run now opens with that case: lane 1 is held in reset
over the first release of a 1,024-sample symbol with ``RELEASE_LATENCY``
1, its modulator stops after the first sample of the next symbol, and the
release comes while only that sample is stored. On the read side of
aa61cc7 the run fails with 128 errors, the first of them::

    ERROR 2647.594 ns: lane 1 symbol 0 output 0: got I 14434 Q 10852, expected I 2553 Q 918

On a7ffed3 all 12 runs pass.

Stale delay-line taps after a core reset
----------------------------------------

A core reset restarts the line at word 0 of bank 0 and leaves the old
words in both banks. Only the newest tap was checked against the stored
count, so with a negative offset the window read words from before the
reset. Taps before the first sample stored since the reset now read as
zero until the line has wrapped (``hbf_sample_write`` gives ``wrapped``,
``hbf_tap_window`` masks the taps). ``+test=core_reset`` fills the line
with nonzero samples, resets the core, programs lane 0's ``DELAY`` to
245.375 samples and returns all-zero symbols, so every lane sample must be
zero.

Read data under a core reset
----------------------------

When a core reset fell after the core had acknowledged a read but before
the register port took the data, the core left reset with the request
still up, served it again and reloaded ``read_data`` with the reset value
while the port could take it. A flop without reset, ``acknowledged``, now
remembers that the request was acknowledged, and the core raises the
acknowledge again for the data it holds. ``hbf_csr_port`` asserts
(``a_rdata_stable``) that the read data did not change over the
``reg_clk`` cycle before the edge that takes them. ``+test=reg_reset``
resets the core after the acknowledge of a read. At the ports both RTL
versions return a clean value in that run, so the assertion is the check
that tells them apart.

Results
-------

Commands, from a checkout of 010fc8c and from a copy of e17dcfa with the
same bench, script and (for the assertion row) ``hbf_csr_port``::

    scripts/bench_taps.py --taps 4 5 6 7 8 --out build/bench_taps
    scripts/bench_taps.py --taps 4 8 --tests dfe_reset core_reset reg_reset --out build/bench_taps_old

.. list-table::
   :header-rows: 1

   * - figure
     - old, TAPS 4
     - new, TAPS 4
     - old, TAPS 8
     - new, TAPS 8
   * - lanes' first sample after a release, spread over the four lanes
       (``dfe_reset``)
     - 16.6 ns
     - 1.7 ns
     - 34.9 ns
     - 2.6 ns
   * - first lane sample after a release
     - 55.4 to 74.0 ns
     - 54.9 to 57.7 ns
     - 64.1 to 100.4 ns
     - 63.0 to 66.4 ns
   * - samples due and not taken, reset lanes against the lane never reset
     - 8, 4, 7 against 1
     - 1, 1, 1 against 1
     - 21, 13, 20 against 4
     - 4, 3, 3 against 4
   * - nonzero lane 0 samples of 1,600 after the core reset
       (``core_reset``)
     - 247
     - 0
     - 249
     - 0
   * - ``reg_reset`` with ``a_rdata_stable``
     - assertion fails at 14,610 ns
     - passes
     - not run
     - passes
   * - verdicts of ``dfe_reset``, ``core_reset``, ``reg_reset``
     - FAIL, FAIL, PASS at the ports
     - PASS, PASS, PASS
     - FAIL, FAIL, PASS at the ports
     - PASS, PASS, PASS

On aa61cc7 ``scripts/bench_taps.py`` passed 25 of 25 runs
(``dfe_reset``, ``core_reset``, ``reg_reset``, ``vectors`` and
``delay_range`` at TAPS 4 to 8), and so it did on a7ffed3 with the bench of
f9e3a4b, whose ``dfe_reset`` opens with the restart after an issue. There
the lane spread was 1.5 to 1.7 ns at every TAPS, within two lane periods
(4.07 ns), the first lane sample came 55.5 to 66.5 ns after a release, a
reset lane's modulator had no more samples due than the others (1 at
TAPS 4 to 6, 2 at 7, 4 at 8), and lane 0 sent no nonzero sample after the
core reset. The 12 runs at TAPS 4 pass in sign-off's ``bench`` check at
both levels.

Flow changes in the same commit
-------------------------------

Two changes to the flow went with the RTL, because the new netlist met
them. The first build of the new RTL (hs-rc5) stopped at the partition's
global route in ``vt_recover.tcl``, which stops the flow when its swaps
cost the worst path more than 1 ps: WNS went from -25.1 ps to -27.0 ps.
We took the cause to be the pin capacitance of the swapped cells on the
worst path's nets, and aa61cc7 made the script put such cells back. The
next build (hs-rc6) stopped at the same place with the same figures, and
the new loop found no such cell::

    [INFO FLW-0940] vt_recover: 12246 SLVT of 39318 cells (31.1%), 10615 allowed, WNS -25.1 ps
    [INFO FLW-0941] vt_recover: above 300 ps, 1631 to LVT, 0 of them back; SLVT 27.0%, WNS -27.0 ps
    [INFO FLW-0968] vt_recover: 0 cells on the worst path's nets back to SLVT, WNS -27.0 ps
    [ERROR FLW-0942] vt_recover: WNS went from -25.1 to -27.0 ps

We ran the script's first round on hs-rc6's clock-tree database with
placement parasitics and compared the worst path before and after. The
data path was the same. The capture clock leaf of
``u_weighting/product0[27]`` had lost its wire: 8.81 fF of load before and
6.80 fF after, 0.41 ps of wire delay before and none after, so the capture
edge came 1.8 ps early and the setup time grew by 0.8 ps. ``swapMaster``
leaves the nets of the swapped cell without wire parasitics, and the
script timed them with pin loads only. ef7507d estimates the parasitics
again after each batch of swaps. On the same database the first round
then gives -34.7 to -34.9 ps, where it gave -37.5 ps. The loop that puts
back cells on the worst path's nets stays, and now follows both clock paths
as well.

The top's tree repair sets every clock gate to ICGx2 SLVT, because the
register bus's ICGx1 RVT access gate put its registers 70 ps after the
top's mean arrival (skew 117.5 ps against 100 in top-rc3). The release
build records what it gave.

Not run
-------

The old RTL was not run at TAPS 5 to 7. ``reg_reset`` with the assertion
was run on the old register bus at TAPS 4 only. The scenario of a
register read whose data change within 1 ns of the port's capture edge is
covered by the assertion, not by a gate-level run across the crossing.
