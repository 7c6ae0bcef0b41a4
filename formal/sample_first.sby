# Partition mutant: sample_first shows its inverse (hbf_sample_read)
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang hbf_sample_read.sv hbf_sample_read_mutant.sv hbf_tap_window.sv sample_first_miter.sv --top sample_first_miter
hierarchy -top sample_first_miter
proc
chformal -remove a:src=hbf_*
prep -top sample_first_miter
memory_map
opt -full

[files]
@RTL@/hbf_sample_read.sv
@RTL@/hbf_tap_window.sv
@WORK@/hbf_sample_read_mutant.sv
@FORMAL@/sample_first_miter.sv
