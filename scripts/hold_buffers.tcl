# usage: ODB=top.odb openroad -no_init -exit scripts/hold_buffers.tcl
# counts the hold buffers of a routed top by the endpoints that they serve

read_db $::env(ODB)
set block [ord::get_db_block]

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    regsub {(\[\d+\]|_\d+)$} [[$iterm getMTerm] getName] {} pin
    regsub {_[a-z]+$} $pin {} bus
    return "way input $bus"
  }
  regexp {^([^/.]+)} [$inst getName] -> unit
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    return "register [[$iterm getMTerm] getName] in $unit"
  }
  return "other cell in $unit ([$master getName])"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# where a net comes from, through buffers
proc source_class {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      regsub {\[\d+\]$} [$bterm getName] {} port
      return "input $port"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regsub {(\[\d+\]|_\d+)$} [[$iterm getMTerm] getName] {} pin
      return "way output $pin"
    }
    if {[is_buffer $inst]} {
      return [source_class [[$inst findITerm A] getNet]]
    }
    regexp {^([^/.]+)} [$inst getName] -> unit
    if {[regexp {DFF|SDF} [[$inst getMaster] getName]]} {
      return "register in $unit"
    }
    return "logic in $unit"
  }
  return "no driver"
}

# the loads that a net reaches through buffers
proc served {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found "output port" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[served [$out getNet]]
      }
    } else {
      lappend found [endpoint_class $iterm]
    }
  }
  return $found
}

set total 0
array set count {}
foreach inst [$block getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {![string match hold* $name]} continue
  incr total
  set from [source_class [[$inst findITerm A] getNet]]
  foreach class [lsort -unique [served [[$inst findITerm Y] getNet]]] {
    set key "$from -> $class"
    if {![info exists count($key)]} { set count($key) 0 }
    incr count($key)
  }
}
puts "hold buffers: $total"
foreach key [lsort [array names count]] {
  puts [format "%6d  %s" $count($key) $key]
}
