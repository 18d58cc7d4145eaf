foreach name {FLAT_ODB FLAT_SPEF_MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(FLAT_ODB)]} {
  puts "FAIL: database $::env(FLAT_ODB) is missing"
  exit 1
}
read_db $::env(FLAT_ODB)

# netlist without the physical-only cells, which have no timing view
if {[info exists ::env(FLAT_NETLIST)]} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern {TAPCELL_* FILLER* DECAP*} {
        if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
      }
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
}

switch $::env(FLAT_SPEF_MODE) {
  none {}
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }
  estimate {
    # Placement estimates need the cells' pin capacitances, so the slow views are read.
    foreach library $::env(FLAT_ESTIMATE_LIBS) { read_liberty $library }
    source $::env(FLAT_LAYER_RC)
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  }
  default {
    puts "FAIL: unknown parasitics mode $::env(FLAT_SPEF_MODE)"
    exit 1
  }
}

if {$::env(FLAT_SPEF_MODE) ne "none" && (![file exists $::env(FLAT_SPEF)] || [file size $::env(FLAT_SPEF)] == 0)} {
  puts "FAIL: no parasitics were written to $::env(FLAT_SPEF)"
  exit 1
}
