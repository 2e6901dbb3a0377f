source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session. With several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts an input's driving cell into every arc, the clock's too, so the SDC is read without them.
set file [open $::env(FLOW_SDC_FILE)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set stripped $::env(VIEW_DIR)/sdm_tile_$corner.sdc
set file [open $stripped w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $stripped
if {$::env(VIEW_SPEF) eq ""} { estimate_parasitics -placement }

# CLOCK LATENCY
# The mean arrival at the registers from an ideal edge at the clk pin. The engine delays its own
# register tree by this much against the tile pins.
set file [open $::env(VIEW_DIR)/sdm_tile_clock_$corner.txt w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file

# VIEWS
write_timing_model -library_name sdm_tile_$corner -cell_name sdm_tile $::env(VIEW_DIR)/sdm_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sdm_tile.lef
}
