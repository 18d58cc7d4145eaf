# Detailed routing of the top in segments, each a session of its own that writes its database.
#
# Why: on this machine the top's detailed routing takes about 6.8 h (top-route-11: 30 iterations,
# 24,404 s), and the router writes nothing before its last iteration, so a stop of the machine
# lost all of it. Here each segment writes a database that the next one starts from, and make
# (top.mk) runs only the segments whose database is missing or whose inputs changed.
#
#   segment 0: the router's own schedule, iterations 0 to L1D_DRT_FIRST_ITERS - 1, from the global
#              route (5_1_grt.odb); the same as the first iterations of an uncut run.
#   segment k: from segment k-1's database. The router is started again in single steps: a first
#              pass in its incremental mode, which visits the whole block and finds the
#              violations that the database holds (about half an hour on the top), and then
#              L1D_DRT_PASSES passes that rip up only around violations, with the router's
#              size-7 workers at offsets 0 to -6 and costs that double every seven
#              iterations, counted on from the iterations before.
#
# The stock schedule's table is compiled into the router and not printed, so the later
# segments' costs are this script's own: the passes after a restart are not those of an uncut
# run, and the result differs from one. On top-route-13 they converged far more slowly than the
# router's own (1,286 violations to 1,049 in four iterations, against 331 in top-route-11), so the
# flow (top.mk) runs the router's own schedule for the whole stage in segment 0, and the later
# segments stay for a route that needs them.
#
# Inputs, in the results folder: 5_1_grt.odb and 5_1_grt.sdc (segment 0), or
# 5_2_route_seg<k-1>.odb (segment k). Outputs: 5_2_route_seg<k>.odb and 5_2_route_seg<k>.txt,
# which holds the violations and the iterations run so far; the violations are reported in
# 5_route_drc.rpt as in the flow's own stage.

source $::env(SCRIPTS_DIR)/load.tcl

set segment $::env(L1D_DRT_SEGMENT)
set first_iters $::env(L1D_DRT_FIRST_ITERS)
set passes $::env(L1D_DRT_PASSES)
set results $::env(RESULTS_DIR)

if {$segment == 0} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  if {![grt::have_routes]} {
    error "detail route: the global route has no routes"
  }
  set done 0
} else {
  set previous [expr {$segment - 1}]
  load_design 5_2_route_seg$previous.odb 5_1_grt.sdc
  set stream [open $results/5_2_route_seg$previous.txt]
  set summary [read $stream]
  close $stream
  if {![regexp {iterations (\d+)} $summary -> done]} {
    error "detail route: no iteration count in 5_2_route_seg$previous.txt"
  }
}
set_propagated_clock [all_clocks]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

if {$segment == 0} {
  # the router runs iterations 0 to -droute_end_iter, both counted
  detailed_route {*}$route_args -output_maze $results/maze.log -drc_report_iter_step 5 \
    -droute_end_iter [expr {$first_iters - 1}]
  set iterations $first_iters
  set violations [drt::detailed_route_num_drvs]
} else {
  # size offset maze-iterations drc-cost marker-cost fixed-shape-cost marker-decay rip-up-mode
  # follow-guide; rip-up modes: 0 around violations, 3 incremental
  detailed_route -single_step_dr {*}$route_args
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set violations [drt::detailed_route_num_drvs]
  puts "detail route: segment $segment, incremental pass, $violations violations"
  set iterations $done
  for {set pass 0} {$pass < $passes && $violations > 0} {incr pass} {
    set step [expr {max(0, $iterations - 3)}]
    set scale [expr {1 << ($step / 7)}]
    drt::step_dr 7 [expr {-($step % 7)}] 8 [expr {8 * $scale}] [expr {32 * $scale}] \
      [expr {8 * $scale}] 0.95 0 true
    incr iterations
    set violations [drt::detailed_route_num_drvs]
    puts "detail route: segment $segment, iteration $iterations, $violations violations"
  }
  drt::step_end
}
puts "detail route: segment $segment ends with $violations violations after $iterations iterations"

if {![design_is_routed]} {
  error "detail route: nets left unrouted"
}
orfs_write_db $results/5_2_route_seg$segment.odb
set stream [open $results/5_2_route_seg$segment.txt w]
puts $stream "violations $violations iterations $iterations"
close $stream
