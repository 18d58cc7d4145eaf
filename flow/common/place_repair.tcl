# setup repair on placement parasitics, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup
