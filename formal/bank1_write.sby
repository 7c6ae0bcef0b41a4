# Top mutant: delay-line bank 1 also written with bank 0's words (hbf_sample_write)
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang hbf_sample_write.sv hbf_sample_write_mutant.sv hbf_sample_read.sv hbf_tap_window.sv bank1_write_miter.sv --top bank1_write_miter
hierarchy -top bank1_write_miter
proc
chformal -remove a:src=hbf_*
prep -top bank1_write_miter
memory_map
opt -full

[files]
@RTL@/hbf_sample_write.sv
@RTL@/hbf_sample_read.sv
@RTL@/hbf_tap_window.sv
@WORK@/hbf_sample_write_mutant.sv
@FORMAL@/bank1_write_miter.sv
