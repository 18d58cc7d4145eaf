# bad cases for the scan chains of check_floorplan.tcl, each a copy of the
# placed way with one fault (FAULT): open leaves chain 0 open at its first flop,
# tied feeds the first flop of chain 1 from one of the way's tie cells, dropped
# takes the last flop of chain 2 off its chain, and enable ties the scan enable
# of the first flop of chain 3 low
# usage: FAULT=open SOURCE_ODB=PLACED_ODB CASE_DIR=DIR openroad -no_init -exit
#   tests/cases/scan_chains_bad/build.tcl

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
file mkdir $::env(CASE_DIR)

proc tie_low {block} {
  foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return [[$inst findITerm L] getNet]
    }
  }
  error "scan_chains_bad: no tie cell in the way"
}

proc first_flop_input {block chain} {
  set net [$block findNet scan_in_buffered_$chain]
  if {$net eq "NULL"} {
    error "scan_chains_bad: no net scan_in_buffered_$chain"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "scan_chains_bad: scan_in_buffered_$chain reaches no scan flop"
}

switch $::env(FAULT) {
  open {
    set open [first_flop_input $block 0]
    $open disconnect
    puts "scan_chains_bad: chain 0 open at [[$open getInst] getName]/SI"
  }

  tied {
    set tied [first_flop_input $block 1]
    $tied disconnect
    $tied connect [tie_low $block]
    puts "scan_chains_bad: chain 1 tied low at [[$tied getInst] getName]/SI"
  }

  dropped {
    # the stage after the last flop is fed from that flop's own scan input
    set load [$block findBTerm "scan_out\[2\]"]
    while {1} {
      set driver ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "scan_chains_bad: scan_out\[2\] has no driving flop"
      }
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} break
      set load [$inst findITerm A]
    }
    $load disconnect
    $load connect [[$inst findITerm SI] getNet]
    puts "scan_chains_bad: chain 2 without [$inst getName]"
  }

  enable {
    set enable [[first_flop_input $block 3] getInst]
    [$enable findITerm SE] disconnect
    [$enable findITerm SE] connect [tie_low $block]
    puts "scan_chains_bad: scan enable of [$enable getName] tied low"
  }

  default {
    error "scan_chains_bad: no fault $::env(FAULT)"
  }
}

write_db $::env(CASE_DIR)/way.odb
