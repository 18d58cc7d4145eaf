# Replace every DFFHQNx<n> with SDFHx<n> of the same Vt, keeping the instance
# name and its D, CLK and QN nets. Both flops capture D and drive its inverse
# on QN, so function is unchanged while the scan enable is low. ASAP7 has no
# scan flop with an asynchronous reset, so DFFASRHQN stays as it is. Until
# the chains are stitched, each scan input is fed from its own flop's output:
# tie cells there would be thousands of cells to remove again after
# placement, one at a time.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    error "scan: no port $enable_port"
  }
  set enable [$enable_term getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive library]} continue
    set scan_master [$db findMaster SDFHx${drive}_$library]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_$library for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    if {[dict get $nets QN] eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $output
      dict set nets QN $output
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  puts "scan: $swapped flops swapped to SDFH, $left other flops left"
}
