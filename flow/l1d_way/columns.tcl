# macro columns of the way, found by master name and dealt west and east in
# name order, so that data bank b and check macro b share a column
set macro_gap 0.576

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set banks [macros_of fakeram7_128x64]
set checks [macros_of fakeram7_64x21]
set tags [macros_of fakeram7_64x28]
if {[llength $banks] != 4 || [llength $checks] != 4 || [llength $tags] != 6} {
  error "way macros: found [llength $banks] data, [llength $checks] check and [llength $tags] tag macros, not 4, 4 and 6"
}

# South to north: two data banks, three tag macros, then the two check macros
# against the north edge. The check macros are the narrowest, so the pin band
# under the north edge is 50 um wide. With the tag stacks there it was 32 um,
# and global routing overflowed by 1,295 in that band.
set columns {}
foreach side {west east} first {0 1} {
  set second [expr {$first + 2}]
  set stack [list [lindex $banks $first] [lindex $banks $second]]
  foreach index {0 2 4} {
    lappend stack [lindex $tags [expr {$index + $first}]]
  }
  lappend stack [lindex $checks $first] [lindex $checks $second]
  dict set columns $side $stack
}
