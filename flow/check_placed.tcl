source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set check_title "Placed check"
source [file join [file dirname [info script]] check_common.tcl]

# CONSTRAINTS
# A pattern that matches nothing is only a warning in OpenSTA, so the read is captured and searched.
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(FLOW_SDC_FILE)} message]
set text [utl::redirectStringEnd]
puts $text
if {$read_error} { fail "the SDC does not read: $message" }
foreach line [split $text \n] {
  if {[regexp {not found} $line]} { fail "constraint matches nothing: $line" }
}

# ENDPOINTS
utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
puts $text
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)$} $line -> problem]} { fail $problem }
}

# MACROS
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { fail "$name is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 10} { puts "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
      incr open
    }
  }
}
if {$open} { fail "$open supply pins are on no net" }

# The grid must be one piece on each net, and must reach every SRAM through vias onto its supply pins.
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net $net -floorplanning} message]
  set text [utl::redirectStringEnd]
  puts $text
  if {$grid_error} { fail "$net grid: $message" }
  if {[regexp {WARNING PSM} $text]} { fail "$net grid has unconnected shapes" }
}

proc via_bottom {sbox} {
  foreach via [list [$sbox getTechVia] [$sbox getBlockVia]] {
    if {$via ne "NULL"} { return [[$via getBottomLayer] getName] }
  }
  return ""
}

foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [via_bottom $sbox] ne $layer} continue
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} { fail "the grid has no via onto [$inst getName]/[[$iterm getMTerm] getName]" }
  }
}

if {$failures} {
  puts "Placed check: $failures failures"
  exit 1
}
puts "Placed check: pass"
