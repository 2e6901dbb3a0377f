read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]

# NETLIST
# Cells without a signal pin (taps, fill and decaps) are left out, as in the flow's own final netlist.
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set types [lmap term [$master getMTerms] {$term getSigType}]
      if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  puts "wrote the netlist of $design to $::env(HANDOFF_NETLIST)"
}

# PARASITICS
# The platform's extraction rules hold one RC corner, so every corner gets the same model.
if {[info exists ::env(HANDOFF_SPEF)]} {
  define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
  if {![file exists $::env(HANDOFF_SPEF)] || [file size $::env(HANDOFF_SPEF)] == 0} {
    puts "Error: the extraction wrote no parasitics of $design"
    exit 1
  }
  puts "wrote the $::env(HANDOFF_CORNER) parasitics of $design to $::env(HANDOFF_SPEF)"
}
