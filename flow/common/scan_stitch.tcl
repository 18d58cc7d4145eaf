# Scan chains stitched by location after global placement. Each clock domain
# gets its own chains: the flops of a domain are put in an order and cut into
# equal runs, one a chain. The order is a serpentine over bands of rows, or
# (strips) a vertical strip for each chain, down its west half and up its east
# half, so that every chain starts and ends at its strip's north end. ASAP7's
# scan flop has only QN, so each stage inverts and the shift pattern alternates.

# clock port that a flop's clock pin is fed from, through clock gates,
# buffers and inverters
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend next [$input getNet]
      }
    }
    if {[llength $next] != 1} {
      return ""
    }
    set net [lindex $next 0]
  }
  return ""
}

proc scan_bterm_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# cells left driving nothing once the chains replace the tied scan inputs and
# the constant scan outputs
proc scan_remove_dangling {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
      set outputs 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$outputs > 0 && $loads == 0} {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets {
          if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# serpentine over bands of rows: south to north, or north to south if
# downward is 1; west to east in even bands
proc scan_order_serpentine {entries downward} {
  set ordered {}
  set bands [dict create]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    dict lappend bands [lindex $entry 0] $entry
  }
  set rows [lsort -integer [dict keys $bands]]
  if {$downward} {
    set rows [lreverse $rows]
  }
  foreach row $rows {
    set band [dict get $bands $row]
    if {$row % 2} {
      set band [lreverse $band]
    }
    lappend ordered {*}[lmap entry $band {lindex $entry 3}]
  }
  return $ordered
}

# a vertical strip of equal flop count for each chain, west to east; in each
# strip the west half is walked north to south and the east half back north
proc scan_order_strips {entries chain_count} {
  set by_x [lsort -integer -index 1 $entries]
  set count [llength $by_x]
  set ordered {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    lappend ordered {*}[scan_order_serpentine [lrange $strip 0 [expr {$half - 1}]] 1]
    lappend ordered {*}[scan_order_serpentine [lrange $strip $half end] 0]
  }
  return $ordered
}

# domains: a list of {clock_port chain_indices ?order?}, chain k running from
# scan_in[k] to scan_out[k]; order is serpentine (the default) or strips
proc scan_stitch {domains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {10 * 0.27 * $dbu}]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer_input A
  set buffer_output Y

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list [expr {int($y / $band)}] $x [$inst getName] $inst]
  }

  set known [lmap domain $domains {lindex $domain 0}]
  foreach port [dict keys $flops] {
    if {$port ni $known} {
      error "scan: [llength [dict get $flops $port]] scan flops on clock $port, which has no chains"
    }
  }

  foreach domain $domains {
    lassign $domain port chains order
    if {![dict exists $flops $port]} {
      error "scan: no scan flops on clock $port"
    }

    set chain_count [llength $chains]
    if {$order eq "strips"} {
      set ordered [scan_order_strips [dict get $flops $port] $chain_count]
    } else {
      set ordered [scan_order_serpentine [dict get $flops $port] 0]
    }
    set count [llength $ordered]
    for {set index 0} {$index < $chain_count} {incr index} {
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set chain [lindex $chains $index]

      set in_term [scan_bterm_net $block "scan_in\[$chain\]"]
      set previous [$in_term getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        $in_term connect $previous
      }
      foreach inst [lrange $ordered $first $last] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $qn connect $previous
        }
      }

      # the port gets a buffer of its own, as the flow gave every other port
      set out_term [scan_bterm_net $block "scan_out\[$chain\]"]
      $out_term disconnect
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
      set out_net [odb::dbNet_create $block scan_out_net_$chain]
      [$buffer findITerm $buffer_input] connect $previous
      [$buffer findITerm $buffer_output] connect $out_net
      $out_term connect $out_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts "scan: chain $chain on $port, [expr {$last - $first + 1}] flops"
    }
  }

  puts "scan: [scan_remove_dangling $block] dangling tie and buffer cells removed"
}
