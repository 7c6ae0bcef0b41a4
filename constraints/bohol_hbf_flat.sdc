# bohol_hbf flat with its four partitions, read after bohol_hbf.sdc, in ps

# Lane FIFO crossings
# Inside each partition the lane FIFO crosses between core_clk and that
# partition's dfe_clk. The partition's own SDC bounds these paths, but a flat
# run reads only the top's, which has no such path at its level. Without
# these lines the timer would pair edges of the two unrelated clocks. We
# bound them as the partition does, to one core_clk period without clock
# latency and with no hold check.
foreach n {0 1 2 3} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfe_clk$n]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks dfe_clk$n] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk$n]
  set_false_path -hold -from [get_clocks dfe_clk$n] -to [get_clocks core_clk]
}

# Register file derates
# The delay-line register files have a typical view only, so they take 10%
# each way, as in the partition's SDC. The top's SDC derates only the
# weight SRAMs.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
