hs-c2: a clock buffer for each register file
============================================

As hs-c1, but ``cts_repair.tcl`` gives each register file a buffer of its
own beside its clock pins, driven from the net above the nearest leaf
buffer, in place of hanging the pins on the leaf net. The tree and the
setup repair came out as in hs-c1. The register files moved only 8 to 12 ps
earlier (331 to 336 ps at SS with M5 clock wires, against 279 to 308 ps
for the flops), because the BUFx8 took 73 ps to drive the two 25 fF pins
where a leaf of flops takes about 30::

     2   50.6   90.2   72.8  328.4 ^ clkbuf_macro_38031/Y (BUFx8_ASAP7_75t_L)
                68.8    7.0  335.4 ^ u_sample_path/u_bank0/u_ram/wclk (fakeregfile_128x64)

::

    [INFO RSZ-0032] Inserted 2560 hold buffers.
    worst slack max -45.5
    worst slack min 10.0
    FIGURE core_clk_insertion_ps 336.6
    FIGURE core_clk_skew_ps 85.0
    FAIL: core_clk skew 85.0 ps over 80

hs-c3 drives the buffer from one level higher, with BUFx12f.
