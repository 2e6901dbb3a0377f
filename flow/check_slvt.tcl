set limit 28.0
set memories {fakeram*}
set check_title "SLVT check"
source [file join [file dirname [info script]] check_common.tcl]

proc flavour {master} {
  foreach {suffix name} {_SL SLVT _L LVT _R RVT _SRAM SRAM} {
    if {[string match *$suffix $master]} { return $name }
  }
  return ""
}

# CELL COUNT
# Only logic cells count: masters of type CORE, CORE_TIEHIGH and CORE_TIELOW with at least one
# signal pin. Fill and decap cells (CORE_SPACER), taps, antenna cells and every other
# physical-only cell are left out, and so are macros, which are returned by master.
proc count_cells {block} {
  global kinds
  set counts [dict create cells 0 SLVT 0 LVT 0 RVT 0 SRAM 0]
  set left_out {}
  set macros {}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
      set signals 0
      foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
      if {[$master isBlock]} {
        dict set kinds $name {macro}
      } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && $signals} {
        dict set kinds $name [list cell [flavour $name]]
      } else {
        dict set kinds $name [list skip [$master getType]]
      }
    }
    lassign [dict get $kinds $name] kind detail
    switch $kind {
      macro { dict incr macros $name }
      skip { dict incr left_out $detail }
      cell {
        if {$detail eq ""} {
          dict incr unknown $name
        } else {
          dict incr counts cells
          dict incr counts $detail
        }
      }
    }
  }
  dict for {name count} $unknown {
    fail "$count instances of $name, whose threshold voltage the name does not give"
  }
  return [list $counts $left_out $macros]
}

proc report {label counts left_out} {
  global limit
  set cells [dict get $counts cells]
  if {!$cells} {
    fail "$label holds no logic cell"
    return
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "%-38s %7d cells, SLVT %6d (%.1f%%, at most %.0f%%), LVT %d, RVT %d, SRAM %d  %s" $label $cells \
    [dict get $counts SLVT] $share $limit [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SRAM] $verdict]
  if {[dict size $left_out]} {
    puts "  left out: [join [lmap {type count} $left_out {string cat "$count $type"}] {, }]"
  }
  if {$verdict eq "FAIL"} { fail [format "SLVT share of %s is %.1f%%" $label $share] }
}

set kinds {}

# HARDENED BLOCKS
set blocks {}
set block_paths [expr {[info exists ::env(CHECK_BLOCK_ODBS)] ? $::env(CHECK_BLOCK_ODBS) : ""}]
foreach path $block_paths {
  if {![file exists $path]} {
    stop "block database $path does not exist"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  lassign [count_cells $block] counts left_out macros
  report [$block getName] $counts $left_out
  dict for {name count} $macros {
    if {![string match $memories $name]} { fail "[$block getName] holds hardened block $name, which is not counted" }
  }
  dict set blocks [$block getName] $counts
}

# TOP
read_db $::env(CHECK_ODB)
set top [ord::get_db_block]
lassign [count_cells $top] own left_out macros
if {![dict size $blocks]} {
  report [$top getName] $own $left_out
} else {
  report "[$top getName], own cells" $own $left_out
}

# ASSEMBLED DESIGN
# Every copy of a hardened block counts with the cells of its own database. SRAMs are not cells.
set assembled $own
set parts {}
dict for {name count} $macros {
  if {[dict exists $blocks $name]} {
    dict for {key value} [dict get $blocks $name] { dict incr assembled $key [expr {$count * $value}] }
    lappend parts "$count x $name"
  } elseif {![string match $memories $name]} {
    fail "$count instances of hardened block $name, whose database is not given (CHECK_BLOCK_ODBS)"
  }
}
foreach name [dict keys $blocks] {
  if {![dict exists $macros $name]} { fail "[$top getName] holds no instance of $name" }
}
if {[llength $parts]} {
  report "[$top getName], assembled ([join $parts {, }])" $assembled {}
}

if {$failures} {
  puts "SLVT check: FAIL"
  exit 1
}
puts "SLVT check: PASS"
