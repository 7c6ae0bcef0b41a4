hs-p1: partition placement, setup repair before legalization
============================================================

The hs-s2 netlist was placed with the stock steps and one setup repair
(``repair_timing -setup``) at the end of the resizing step, that is on the
global placement before legalization. The repair reached::

    [INFO RSZ-0094] Found 42 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -41.8
    tns max -253.2

After detailed placement the same paths read 52 ps worse::

    clock         setup WNS (ps)  TNS (ps)
    dfe_clk               711.7       0.0
    core_clk              -93.9    -942.8
    failing setup endpoints by register (count, worst ps):
         7    -93.9  u_sample_path/u_rotator/product_q
         9    -90.6  u_sample_path/u_rotator/product_i
    standard cells 36021, area 4711 um2, SLVT 31.5%

The upsized and cloned cells on the rotator's paths were moved by
legalization, and the path starts at a flop (``quadrature_cycle``) that
drives the operand select of all 32 multiplier inputs. The fix was a second
repair after legalization, followed by an incremental legalization, in the
detailed placement step's hook (hs-p2).
