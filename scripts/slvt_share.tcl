# usage: WAY_ODB=way.odb TOP_ODB=top.odb openroad -no_init -exit scripts/slvt_share.tcl
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) are not counted.

set limit 25.0
set failures 0

foreach name {WAY_ODB TOP_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "slvt_share: FAIL, $name names no database"
    exit 1
  }
}

# standard cells by Vt, and instances of blocks by master
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create name [$block getName] cells 0 slvt 0 skipped 0]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict incr counts skipped
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      puts "slvt_share: FAIL, [$inst getName] is a $name, not an ASAP7 standard cell"
      exit 1
    }
    dict incr counts cells
    if {$vt eq "SL"} {
      dict incr counts slvt
    }
  }
  dict set counts blocks $blocks
  return $counts
}

proc judge {label cells slvt} {
  global limit failures
  if {$cells == 0} {
    puts "FAIL $label: no standard cells"
    incr failures
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  set message [format "%s: %d SLVT of %d cells, %.1f%%" $label $slvt $cells $share]
  if {$share > $limit} {
    puts "FAIL $message, above $limit%"
    incr failures
  } else {
    puts "ok   $message"
  }
}

set way [count_cells $::env(WAY_ODB)]
set top [count_cells $::env(TOP_ODB)]
set way_name [dict get $way name]
set copies [expr {[dict exists $top blocks $way_name] ? [dict get $top blocks $way_name] : 0}]
puts "slvt_share: $::env(WAY_ODB), $::env(TOP_ODB)"
puts "slvt_share: fill, decap and tap cells not counted ([dict get $way skipped] in the way, [dict get $top skipped] at the top)"
if {$copies == 0} {
  puts "FAIL no instance of $way_name at the top"
  incr failures
}

judge "$way_name" [dict get $way cells] [dict get $way slvt]
judge "[dict get $top name] alone" [dict get $top cells] [dict get $top slvt]
judge "both levels, top and $copies ways" \
  [expr {[dict get $top cells] + $copies * [dict get $way cells]}] \
  [expr {[dict get $top slvt] + $copies * [dict get $way slvt]}]

if {$failures} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
