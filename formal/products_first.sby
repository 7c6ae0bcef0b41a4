# Partition mutant: products_first loads its inverted next value (hbf_weighting)
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang hbf_weighting.sv hbf_weighting_mutant.sv products_first_miter.sv --top products_first_miter
hierarchy -top products_first_miter
proc
chformal -remove a:src=hbf_weighting*
prep -top products_first_miter
memory_map
opt -full

[files]
@RTL@/hbf_weighting.sv
@WORK@/hbf_weighting_mutant.sv
@FORMAL@/products_first_miter.sv
