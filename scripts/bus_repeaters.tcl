set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

if {![info exists ::env(FLAT_ODB)] || ![file readable $::env(FLAT_ODB)]} {
  puts "FAIL: database [expr {[info exists ::env(FLAT_ODB)] ? $::env(FLAT_ODB) : {}}] is missing"
  exit 1
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

set ways {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "l1d_way"} { lappend ways $instance }
}
puts "FIGURE bus_way_copies [llength $ways]"
if {[llength $ways] != $::env(FLAT_WAYS)} { fail "found [llength $ways] way copies, expected $::env(FLAT_WAYS)" }

proc is_repeater {instance} {
  return [regexp {^(BUF|HB)} [[$instance getMaster] getName]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Repeaters of a bus are the buffers on the trees that join its way pins to the first logic
# cell on either side. An input is traced back to its root driver and the whole tree below
# it is counted, so a broadcast counts each buffer once.
set buses {
  lookup_broadcast    {lk0_ INPUT lk1_ INPUT pc_ INPUT}
  load_return_0       {lk0_ OUTPUT}
  load_return_1       {lk1_ OUTPUT}
  probe_result        {pc_ OUTPUT}
  store_read_request  {sr_ INPUT}
  store_read_return   {sr_ OUTPUT}
  store_write         {sw_ INPUT}
  refill_write        {rw_ INPUT}
  victim_read_request {vr_ INPUT}
  victim_read_return  {vr_ OUTPUT}
  tag_write           {tw_ INPUT}
}
foreach {bus members} $buses {
  set repeaters {}
  set roots {}
  set width 0
  foreach {prefix direction} $members {
    set first 1
    foreach way $ways {
      foreach term [$way getITerms] {
        set port [[$term getMTerm] getName]
        if {![string match "${prefix}*" $port] || [[$term getMTerm] getIoType] ne $direction} continue
        if {$first} { incr width }
        set net [$term getNet]
        if {$net eq "NULL"} {
          fail "[$way getName]/$port is not connected"
          continue
        }
        if {$direction eq "INPUT"} {
          set driver [driver_of $net]
          while {$driver ne "" && [is_repeater [$driver getInst]]} {
            set input [[$driver getInst] findITerm A]
            set net [$input getNet]
            set driver [driver_of $net]
          }
        }
        dict set roots [$net getName] $net
      }
      set first 0
    }
  }
  set queue [dict values $roots]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      set instance [$term getInst]
      if {![$term isInputSignal] || ![is_repeater $instance]} continue
      if {[dict exists $repeaters [$instance getName]]} continue
      dict set repeaters [$instance getName] 1
      set output [$instance findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  puts "FIGURE bus_${bus}_width $width"
  puts "FIGURE bus_${bus}_repeaters [dict size $repeaters]"
  if {$width == 0} { fail "bus $bus has no way ports" }
}

if {$failures} {
  puts "BUS REPEATERS FAIL"
  exit 1
}
puts "BUS REPEATERS PASS"
