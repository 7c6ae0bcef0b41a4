hs-c1: clock tree with the register files on a leaf net
=======================================================

The first tree, on the hs-p4 placement. ``cts_prepare.tcl`` takes the four register file clock pins off
``core_clk`` and sets the clock wire estimate to M5. The stock builder
then makes its trees with BUFx8 and BUFx12f, and ``cts_repair.tcl`` hangs
each register file on the nearest leaf net, reads the SDC again with
``::clock_tree_built`` set and repairs setup and hold. Eight threads, 11.5
minutes, most of it in repair.

A first attempt put bank 0 on a leaf of the clock gates' tree, since
``ICGx1`` counts as sequential. It was stopped during setup repair, and
leaves that feed clock gates are now left out.

Skew schedule
-------------

At placement every path around the read address had room, so the four
``hbf_subarray`` rows of ``flow/skew_schedule.csv`` (100 ps early on the
delay accumulator, the bank bases, ``raddr`` and ``ren``) were removed
rather than applied. Worst slack with ideal clocks on ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - registers
     - setup in (ps)
     - setup out (ps)
     - hold in (ps)
   * - ``delay_accumulator``
     - 318.7
     - 340.1
     - 15.4
   * - ``bank0_base``, ``bank1_base``
     - 357.0
     - 491.4
     - 16.9
   * - ``raddr0``, ``raddr1``
     - 378.3
     - 585.7
     - 17.5
   * - ``ren``
     - 636.9
     - 771.2
     - 15.6

The address reaches the SRAM pins 746 ps before its setup time, because
the RTL now registers it at the pins. An early clock on these registers
would buy nothing and spend hold slack, which is between 15 and 18 ps.
``cts_repair.tcl`` stops with FLW-0933 if a row for the level comes back,
since the flow applies no offsets.

Result
------

::

    [INFO RSZ-0032] Inserted 2701 hold buffers.
    worst slack max -45.5
    worst slack min 10.0
    tns max -228.9

The setup misses are the rotator's products (``product_q``, ``product_i``)
and the weighting products, by up to 45 ps. They were RTL-limited at
placement (hs-p3).

``scripts/clock_tree_report.tcl`` on ``4_cts.odb`` (the platform's clock
wire estimate)::

    FIGURE core_clk_insertion_ps 347.1
    FIGURE core_clk_skew_ps 95.4
    FIGURE core_clk_mean_arrival_ps 284.2
    FIGURE dfe_clk_insertion_ps 89.9
    FAIL: core_clk skew 95.4 ps over 80

With M5 clock wires the flops' arrivals at SS spread from 249 to 322 ps and
the register files came at 339 to 347 ps. Their two 25 fF clock pins made
their leaf slow, and every register file input then needed a chain of about
nine hold buffers. hs-c2 gives each register file a buffer of its own.
