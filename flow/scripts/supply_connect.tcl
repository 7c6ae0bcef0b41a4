# Buffers that a step adds get their supply pins here; the stock flow joins
# them only at the final report.
global_connect
