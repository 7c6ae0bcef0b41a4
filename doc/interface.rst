Bohol-HBF interface
===================

This document specifies what is seen at the ports and registers of
``bohol_hbf`` and of its partition ``hbf_subarray``. The testbenches and the
reference model (``model/hbf_model.py``) are written from it. Times are in
cycles of the port's clock unless a unit is given. ``N`` is a partition
index, 0 to 3, counted west to east.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``dfe_clk0`` .. ``dfe_clk3``
     - in
     - 1
     -
     - 491.52 MHz lane clocks, asynchronous to each other and to ``core_clk``
   * - ``dfe_rst_n0`` .. ``dfe_rst_n3``
     - in
     - 1
     - async
     - lane domain resets, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 50 MHz register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``fh_data``
     - in
     - 64
     - core
     - RE pair: layer 0 in [31:0], layer 1 in [63:32]; each RE has I in
       the low 16 bits and Q in the high 16 bits, two's complement
   * - ``fh_first``
     - in
     - 1
     - core
     - first pair of a symbol
   * - ``fh_slot``
     - in
     - 1
     - core
     - first pair of a slot (read only together with ``fh_first``)
   * - ``fh_valid`` / ``fh_ready``
     - in / out
     - 1
     - core
     - RE stream handshake
   * - ``wt_data``
     - in
     - 64
     - core
     - weight beat
   * - ``wt_first``
     - in
     - 1
     - core
     - first beat of a weight set
   * - ``wt_valid`` / ``wt_ready``
     - in / out
     - 1
     - core
     - weight stream handshake
   * - ``sym_strobe``
     - in
     - 1
     - core
     - symbol boundary, one cycle high
   * - ``modN_re_data``
     - out
     - 44
     - core
     - weighted sum: I in [21:0], Q in [43:22]
   * - ``modN_re_first``
     - out
     - 1
     - core
     - the pair carried ``fh_first``
   * - ``modN_re_valid`` / ``modN_re_ready``
     - out / in
     - 1
     - core
     - modulator input handshake
   * - ``modN_smp_data``
     - in
     - 32
     - core
     - time-domain sample: I in [15:0], Q in [31:16]
   * - ``modN_smp_first``
     - in
     - 1
     - core
     - first sample of a symbol
   * - ``modN_smp_valid`` / ``modN_smp_ready``
     - in / out
     - 1
     - core
     - sample return handshake
   * - ``laneN_data``
     - out
     - 34
     - ``dfe_clkN``
     - lane sample: I in [16:0], Q in [33:17]
   * - ``laneN_valid``
     - out
     - 1
     - ``dfe_clkN``
     - one sample in this cycle
   * - ``csr_req`` / ``csr_ack``
     - in / out
     - 1
     - reg
     - four-phase request and acknowledge
   * - ``csr_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - reg
     - register address (one address per 32-bit register)
   * - ``csr_wdata`` / ``csr_rdata``
     - in / out
     - 32
     - reg
     - write and read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 23
     -
     - scan chains (tied low in the RTL, stitched by the flow)

A handshake transfers a beat on a rising clock edge where valid and ready
are both high. Valid-side signals must hold while valid is high and ready
is low.

Resets
------

Each domain has its own reset. Assertion and release both pass through the
domain's synchronizer and two further flops, so a domain's logic enters
reset on the second rising edge after its reset port falls, and leaves it
on the fourth rising edge after the port rises. The clock must run while
the reset is low. While a domain's logic is in reset, every port it owns
refuses transfers:

.. list-table::
   :header-rows: 1

   * - reset
     - ports held off
     - what is cleared
   * - ``core_rst_n``
     - ``fh_ready``, ``wt_ready``, ``modN_re_valid``, ``modN_smp_ready``
       low
     - every core register: weight buffer state, framing, pipelines,
       top and partition registers, release timing, the core side of
       every lane FIFO
   * - ``dfe_rst_nN``
     - ``laneN_valid`` low
     - lane N's FIFO read side and its output register
   * - ``reg_rst_n``
     - ``csr_ack`` low, no request captured
     - the register port's request and acknowledge

A core reset alone also has these effects, which last beyond the reset:

* Both weight buffers are invalid. Zero weights are broadcast until a
  complete set has been swapped in.
* RE pairs are accepted and discarded until a pair with ``fh_first``.
* Returned samples are accepted (``modN_smp_ready`` high) and discarded
  until a sample with ``modN_smp_first``. The delay line then stores from
  word 0 of bank 0.
* Every register is at its reset value and must be written again.
* Every lane stops, with ``laneN_valid`` low from the second ``dfe_clkN``
  edge after ``core_rst_n`` falls, and starts again as after its own reset.
* A register access that the reset interrupts is served again once the core
  leaves reset. If the core had already raised its acknowledge, it raises it
  again for the read data that it held, which the reset leaves unchanged.

A lane reset alone flushes that lane's FIFO on both sides. The core side of
the FIFO keeps taking samples at its normal pace and discards them, so the
delay line, the modulators and the other lanes never stall on it. While it
discards, the next release starts the next symbol at once, even if the read
side is still producing the previous one, whose remaining samples are
dropped. The FIFO stores again from the first sample of that symbol, and the
lane then starts as described under `DFE lanes`_, at the same delay from the
release as after power-up.

A register port reset alone discards a request in progress. The core side
still completes an access that it has started, which includes a request
that the port captured at any edge before the one at which its logic enters
reset. A request captured at that edge is discarded. A request raised after
the reset ends is served normally.

Fronthaul RE stream
-------------------

``fh_ready`` comes from a flop. It is low in the cycle after each accepted
pair, so the port takes at most one pair every two cycles, and a source
that always offers gets one pair every two cycles while no modulator holds
the block off. After a stall has drained, the port leaves 3 cycles between
two accepts at most once, and then returns to that rate.

The top counts pairs from ``fh_first``. A symbol has 3168 pairs in
ascending subcarrier order, so pair ``i`` of a symbol belongs to two-PRB
group ``g = i / 24`` (integer division), 0 to 131. A pair with
``fh_first`` restarts the count at 0. The sticky bit ``SYM_LEN_ERR`` is set
when ``fh_first`` arrives after a symbol of other than 3168 pairs (not at
the first ``fh_first`` after a core reset), and pairs beyond the 3168th are
discarded until the next ``fh_first``.

Each accepted and kept pair is sent to all four modulator ports. An RE pair
reaches every modulator port (``modN_re_valid`` high) 8 cycles after the
edge on which the fronthaul port accepted it, or 2 cycles after the
previous pair if that is later, when the modulators hold ready high. The
bound is 10 cycles.

Weighting
---------

With ``x0 = xI0 + j xQ0`` and ``x1`` the pair's two REs, and ``w0``, ``w1``
partition N's weights for the pair's group, each partition forms

``s = w0 * x0 + w1 * x1``

exactly (30 bits for each of the real and imaginary part) and outputs

``yI = sat22((Re(s) + 64) >>> 7)`` and ``yQ = sat22((Im(s) + 64) >>> 7)``

where ``>>>`` is an arithmetic shift and ``sat22`` clamps to
[-2097152, 2097151]. Only Q can saturate, and only at the most negative
inputs and weights (every component -32768 and every weight component
-2048).

The modulator output of each partition is an 8-entry elastic buffer.
``modN_re_valid`` falls only when that buffer is empty. Any partition whose
buffer fills towards its limit holds ``fh_ready`` low until it drains, and
no pair is ever lost or reordered. A modulator that holds ready low in one
cycle of every eight costs no throughput.

Weight stream and buffers
-------------------------

A weight set is 396 beats of 64 bits, the first marked by ``wt_first``.
Beat ``b`` holds bits ``64k+63 : 64k`` of group ``g``'s 192-bit weight word,
with ``g = b / 3`` and ``k = b mod 3``. Partition N takes bits
``48N+47 : 48N`` of the word:

.. list-table::
   :header-rows: 1

   * - bits of the 48
     - weight
   * - [11:0]
     - ``w0`` I
   * - [23:12]
     - ``w0`` Q
   * - [35:24]
     - ``w1`` I
   * - [47:36]
     - ``w1`` Q

All weights are 12-bit two's complement. ``wt_ready`` is high whenever the
core domain is out of reset, so a beat is taken in every cycle that offers
one.

There are two buffers, A and B. One is active and read by the RE stream;
the other is filled. A beat with ``wt_first`` always starts a new fill of
the inactive buffer, even if that buffer holds a complete set, so the
newest set wins. A fill is complete at its 396th beat. A beat that arrives
without a fill in progress is discarded. ``WT_LEN_ERR`` is set and the fill
is dropped when ``wt_first`` arrives before the 396th beat, or when a 397th
beat arrives before its set is swapped in.

The buffers swap when a pair with ``fh_slot`` and ``fh_first`` is accepted,
before that pair's weight read, if the inactive buffer holds a complete
set. The new active buffer is then valid and the other one empty. Without a
complete set nothing swaps, the old weights stay in use, and ``SWAP_MISS``
is set. While the active buffer holds no valid set (after a core reset, or
before the first swap), every partition receives zero weights and so sends
zero sums, with its framing intact.

A source must start slot k+1's set only after slot k's ``fh_slot`` pair has
been accepted. When a beat with ``wt_first`` is taken in the same cycle as
a swap, the swap happens first and the beat starts a fill of the newly
inactive buffer.

Returned samples and the delay line
-----------------------------------

Each partition stores its modulator's samples in a circular delay line of
512 samples (256 words of two samples). Samples are indexed in arrival
order. ``modN_smp_first`` marks the first sample of a symbol, and a symbol
ends where the next one starts, so its length ``L`` is the distance between
two marks. A symbol must be at least 64 samples long, and the block's
behaviour for a shorter one is not specified. Because a symbol's last
outputs need the first samples of the next symbol, the last symbol before a
pause in the returned samples finishes only when samples arrive again.

The read side works on a read index ``R``, the index of the next sample
position to produce. It produces a symbol of ``L`` output samples
``n = 0 .. L-1`` starting at the symbol's first sample ``s0``
(``R = s0 + n``), then waits for the next release. For each output sample:

* The delay ``D_n`` is an unsigned number with 9 integer and 16 fraction
  bits. ``D_0`` is the working ``DELAY`` and ``D_{n+1} = clamp(D_n +
  DELAY_STEP, 0, 480.0)``. A ``DELAY`` above 480.0 is clamped at the
  reload. A clamp of any of ``D_0`` to ``D_{L-1}`` sets ``DLY_SAT``. Only
  a sum below 0 or above 480.0, or a ``DELAY`` above 480.0, counts as a
  clamp, so reaching exactly 0 or 480.0 does not set it.
* The position is ``P_n = n * 2^16 - D_n`` in units of 2^-16 samples,
  relative to ``s0``. Its integer part is ``p = P_n >>> 16`` (it may be
  negative) and ``mu`` is bits [15:4] of ``P_n`` (12 bits).
* The Farrow interpolator reads samples ``s0 + p + o_k`` for
  ``k = 0 .. TAPS-1`` with ``o_k = k - floor((TAPS-1)/2)``. A sample
  before the first one stored since the last core reset reads as zero.
* The phase is ``phi_n``, 24 bits: ``phi_0`` is the working ``PHASE`` and
  ``phi_{n+1} = (phi_n + PHASE_STEP) mod 2^24``.

The read side takes all four working values when a symbol starts and keeps
them to the symbol's end, so a commit applied by a held release affects only
the symbols that start after it.

Output sample ``n`` is produced only after every sample up to
``s0 + p + o_{TAPS-1}`` has been stored, and a sample counts as stored when
its two-sample word has been written. The write side accepts sample ``w``
only while ``w - R < 24``. It holds ``modN_smp_ready`` low otherwise, so
no word that the read side can still address is overwritten. A symbol that
starts at an odd index is stored without padding.

Farrow interpolator
-------------------

The interpolator is a Lagrange interpolator of order ``TAPS - 1`` in Farrow
form, applied to I and Q alike. ``C[m][k]`` is the coefficient of
``mu^m`` in the Lagrange basis polynomial of node ``o_k``, multiplied by
2^14 and rounded half away from zero. ``model/tables.py`` generates the
table for every ``TAPS`` from 4 to 8. With ``x_k`` the 16-bit
samples:

* ``c_m = (sum_k C[m][k] * x_k + 2^7) >>> 8`` for ``m = 0 .. TAPS-1``
* ``h = c_{TAPS-1}``, then for ``m = TAPS-2`` down to 0:
  ``h = c_m + ((h * mu + 2^11) >>> 12)``
* ``f = sat18((h + 2^5) >>> 6)``, clamped to [-131072, 131071]

Phase rotation
--------------

The rotator multiplies ``fI + j fQ`` by ``exp(j * 2 pi * phi_n / 2^24)``
from a table of 1024 angles. With ``a = phi_n[23:14]``,
``COS = round(16384 * cos(2 pi a / 1024))`` and
``SIN = round(16384 * sin(2 pi a / 1024))`` (round half away from zero):

* ``laneI = sat17((fI * COS - fQ * SIN + 2^13) >>> 14)``
* ``laneQ = sat17((fI * SIN + fQ * COS + 2^13) >>> 14)``

``sat17`` clamps to [-65536, 65535].

Symbol release
--------------

The top counts ``RELEASE_LATENCY`` core cycles from edge S, the edge that
samples ``sym_strobe`` high, and then sends one release pulse. It drives
``sym_release`` from edge S + ``RELEASE_LATENCY`` + 4, and the four
partitions sample it together at edge S + ``RELEASE_LATENCY`` + 5. A count
keeps the ``RELEASE_LATENCY`` with which it started. A strobe during a count
restarts it with no release. A strobe sampled at the edge where the count
ends, ``RELEASE_LATENCY`` edges after the previous strobe was sampled, gives
the release and starts a new count. ``RELEASE_LATENCY`` of 0 acts as 1.

At a release, a partition first copies its shadow registers into its working
registers if ``CTRL.COMMIT`` is set, and the top clears ``COMMIT`` in the
same cycle. The read side then starts the next symbol with ``D`` and
``phi`` reloaded from the working registers. A release finds the symbol's
start once its first sample has been taken at an earlier edge than the one
at which the partition samples the release. If the read side is still
producing the previous symbol, the release is held and the next symbol
starts as soon as the previous one ends (which needs the next symbol's
start to be taken). A second release while one is held is merged with it.
While the lane FIFO discards after a lane reset, a release is not held but
starts the next symbol at once (see `Resets`_). A release that reaches an
idle read side with no symbol start taken is ignored and sets ``NO_START``.
A committed release still copies the shadow registers in that case.

DFE lanes
---------

Each partition passes its output samples to lane N through a 16-entry
asynchronous FIFO. The core side writes one sample at most every two core
cycles. After a reset of either side, the lane side waits until the FIFO
holds 12 samples of the first symbol that a release started after the
reset, and then raises
``laneN_valid`` with one sample in every ``dfe_clkN`` cycle for as long as
the FIFO has data. In normal operation the FIFO never runs empty, so the
lane carries 491.52 MS/s with no gap across symbol boundaries. If it does
run empty, ``laneN_valid`` is low in that cycle and the stream continues
with the next sample.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester sets
``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``; it
holds them until ``csr_ack`` rises. ``csr_rdata`` is valid while
``csr_ack`` is high. The requester then drops ``csr_req``, and the block
drops ``csr_ack``. A new request may be raised once ``csr_ack`` is low. A
request is served once the register port and the core domain are both out
of reset, however long it waited.

Addresses [15:8] select the block: 0x00 for the top and ``N + 1`` for
partition N. Unmapped addresses read as 0 and ignore writes. Bits not
listed read as 0.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x48424601
     - block identifier
   * - 0x0001
     - ``CTRL``
     - RW1S
     - 0
     - [0] ``COMMIT``: apply the partitions' shadow registers at the next
       release, which clears it
   * - 0x0002
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``SYM_LEN_ERR``, [1] ``WT_LEN_ERR``, [2] ``SWAP_MISS``
   * - 0x0003
     - ``RELEASE_LATENCY``
     - RW
     - 64
     - [15:0] core cycles from strobe to release count end, at least 1
   * - 0x0004
     - ``WEIGHT_STATE``
     - RO
     - 0
     - [0] active buffer (0 = A, 1 = B), [1] active set valid,
       [2] inactive set complete

.. list-table:: Partition registers (address ``(N+1) * 0x100 + offset``)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``DELAY``
     - RW
     - 0
     - [24:0] shadow delay, 9.16 unsigned samples
   * - 0x01
     - ``DELAY_STEP``
     - RW
     - 0
     - [16:0] shadow delay step per output sample, 1.16 two's complement
   * - 0x02
     - ``PHASE``
     - RW
     - 0
     - [23:0] shadow phase, turns times 2^24
   * - 0x03
     - ``PHASE_STEP``
     - RW
     - 0
     - [23:0] shadow phase step per output sample
   * - 0x04
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``DLY_SAT``, [1] ``NO_START``

The working registers start at 0 after a core reset and are not readable.

Where requests meet
-------------------

* A write of ``COMMIT`` in the same cycle as the release that clears it
  leaves ``COMMIT`` set for the following release. The release applies the
  shadow values as they were before any write in that cycle.
* A write to a shadow register in the cycle in which a committed release
  copies the shadow registers reaches the shadow register only, and is
  applied at the next committed release. From the register port, whose
  accesses take several ``reg_clk`` cycles, a write that completes before
  ``COMMIT`` is set is always applied at the next release.
* A sticky bit that sets in the cycle that a read samples it is returned as
  0 by that read and as 1 by the next. A write of 1 that clears it in the
  cycle that it sets again leaves it set.
* A weight set arriving during a swap: see `Weight stream and buffers`_.
  When the 396th beat of a set is taken in the cycle of a swap, the swap
  comes first and misses, and the completed set waits for the next slot.
* Register accesses during a reset: see `Resets`_.
