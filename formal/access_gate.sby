# Top mutant: the register bus access clock gate takes the inverted scan_en (hbf_register_bus)
[options]
mode prove
depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_slang icg_model.sv sync_2ff.sv clock_gate.sv hbf_register_bus.sv hbf_register_bus_mutant.sv hbf_top_registers.sv access_gate_miter.sv --top access_gate_miter
read_verilog -formal access_gate_clock.v
hierarchy -top access_gate_clock
proc
chformal -remove a:src=hbf_*
prep -top access_gate_clock
memory_map
opt -full

[files]
@RTL@/sync_2ff.sv
@RTL@/clock_gate.sv
@RTL@/hbf_register_bus.sv
@RTL@/hbf_top_registers.sv
@WORK@/hbf_register_bus_mutant.sv
@FORMAL@/icg_model.sv
@FORMAL@/access_gate_miter.sv
@FORMAL@/access_gate_clock.v
