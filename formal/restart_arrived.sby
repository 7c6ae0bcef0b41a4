# Partition mutant: restart_arrived takes out_first without out_valid (hbf_sample_path)
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang hbf_sample_write.sv hbf_sample_read.sv reset_rule.sv restart_pending_miter.sv --top restart_pending_miter -G STUCK=0
hierarchy -top restart_pending_miter
proc
chformal -remove a:src=hbf_*
prep -top restart_pending_miter
memory_map
opt -full

[files]
@RTL@/hbf_sample_write.sv
@RTL@/hbf_sample_read.sv
@FORMAL@/reset_rule.sv
@FORMAL@/restart_pending_miter.sv
