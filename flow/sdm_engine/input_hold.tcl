# INPUTS WITH A HOLD MARGIN
# The flat timing counts input budgets from the mean clock arrival of every register, the tiles'
# included, which at FF lies about 10 ps before the mean of the top's own registers that this level's
# constraints use (flat_timing_fifth). Every input is therefore repaired with INPUT_HOLD_MARGIN more
# hold. Inputs that end only at tile pins were left out while they met hold flat, until
# clean_signoff_fifth: noc5_in_data[70] had +5.9 ps at this level's sign-off and -4.0 ps in the flat
# timing at FF (run flat_input_hold).
proc hold_margin_inputs {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk rst_n}} continue
    lappend inputs $port
  }
  return $inputs
}
