# Partition mutant: the rounding constant of c_0 reads 160 (hbf_farrow)
[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang hbf_tables_pkg.sv hbf_horner_stage.sv hbf_farrow.sv hbf_farrow_mutant.sv farrow_rounding_miter.sv --top farrow_rounding_miter
hierarchy -top farrow_rounding_miter
proc
chformal -remove a:src=hbf_*
prep -top farrow_rounding_miter
memory_map
opt -full

[files]
@RTL@/hbf_tables_pkg.sv
@RTL@/hbf_horner_stage.sv
@RTL@/hbf_farrow.sv
@WORK@/hbf_farrow_mutant.sv
@FORMAL@/farrow_rounding_miter.sv
