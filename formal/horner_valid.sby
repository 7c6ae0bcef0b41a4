# Top mutant: the last Horner step's mid_valid left out of the reset (hbf_horner_stage)
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang hbf_tables_pkg.sv hbf_horner_stage.sv hbf_horner_stage_mutant.sv horner_stage_pick.sv hbf_farrow.sv hbf_farrow_mutant.sv reset_rule.sv horner_valid_miter.sv --top horner_valid_miter
hierarchy -top horner_valid_miter
proc
chformal -remove a:src=hbf_*
prep -top horner_valid_miter
memory_map
opt -full

[files]
@RTL@/hbf_tables_pkg.sv
@RTL@/hbf_horner_stage.sv
@RTL@/hbf_farrow.sv
@WORK@/hbf_horner_stage_mutant.sv
@WORK@/hbf_farrow_mutant.sv
@FORMAL@/horner_stage_pick.sv
@FORMAL@/reset_rule.sv
@FORMAL@/horner_valid_miter.sv
