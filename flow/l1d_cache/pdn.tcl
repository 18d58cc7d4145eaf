add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and logic straps, and the M7 to M9 mesh over the whole block, sized for the ways' current
# (the plan, under Power); the M9 straps are the block's supply pins over their whole length.
# M8 and M9 keep the 1.0 um that the kit's spacing table asks between wide wires.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 every 5.4 um: with both every 10.8 um the routed top's worst static drop sat in the
# channel's logic, 14.1 mV on VDD and 15.3 mV on VSS against 10.5 (run top-route-5), where the
# rails collect a row's current over 5.4 um of 18 nm M2 on each side of a strap.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via arrays above M6 keep the deck's cut spacing only at these pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over the ways, M6 and M7 straps every 2.7 um: a way draws about 72 mA into its M5 supply pins,
# and probe top-ir-1 on the floorplan, with the ways at their sign-off power, read 32.7 mV of static drop
# with M6 every 5.4 um over them and M7 every 10.8 um, 16.9 mV with M6 every 2.7 um, and 8.4 mV
# with both every 2.7 um (limit 10.5). The channel and the columns keep their M6 and M7 tracks
# for the buses.
set way_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend way_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name ways -macro -cells [lsort -unique $way_masters] -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
# The M6 pairs start 1.35 um above a way's lower edge. Sign-off's drop analysis feeds a way's
# whole current in at the point of its pins nearest its centre, and with this offset that point
# lies 0.54 um along the way's M5 VSS pin from the nearest VSS via (VSS 14.1 mV against 10.5 on
# top-route-7; with the pair moved by 0.348 um on that database, 8.24 mV). way_straps.tcl moves
# each way's centre pair in the routing ECO, on the routed database. An offset of 1.698 um in
# the grid itself (runs top-route-8 to -10) changed the M6 resources over the ways, the global
# routes of the whole block with them, and detailed routing no longer converged (top-route-9:
# 17,133 violations after seven iterations; top-route-7: 4,123 after five and 12 after thirty),
# with its violations in the first rows of cells before the ways' pin edges.
add_pdn_stripe -grid ways -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid ways -layer M7 -width 0.544 -spacing 0.192 -pitch 2.7 -offset 1.35
add_pdn_connect -grid ways -layers {M5 M6}
add_pdn_connect -grid ways -layers {M7 M8}
add_pdn_connect -grid ways -layers {M6 M7} -cut_pitch {0.078 0.078}
