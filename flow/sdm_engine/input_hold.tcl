# INPUTS OF THE TOP'S OWN REGISTERS
# The flat timing counts input budgets from the mean clock arrival of every register, the tiles'
# included, which at FF lies about 10 ps before the mean of the top's own registers that this level's
# constraints use (flat_timing_fifth). Inputs that reach a top register are therefore repaired with
# INPUT_HOLD_MARGIN more hold. Inputs that end only at tile pins met hold in that flat timing and keep
# their budget.
proc top_register_inputs {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk rst_n}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "sdm_tile"} {
        lappend inputs $port
        break
      }
    }
  }
  return $inputs
}
