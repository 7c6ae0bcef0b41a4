# Synthesis: the stock ORFS script with clock gates inferred before flop mapping

# yosys -import skips any Tcl command that already exists, so this proc
# stands in for dfflibmap inside the stock script.
proc dfflibmap { args } {
  # Register names survive into the netlist for the equivalence check
  yosys splitnets
  yosys rename -wire t:*DFF*

  # SE is tied low here and moved to scan_en when the flops are swapped
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys rename -wire t:*DFF*

  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
