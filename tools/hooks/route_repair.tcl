# ============================================================================
# route_repair.tcl -- the layout tool's repair of a routed database
# ============================================================================
# Sourced by flow/wdec_top/route_repair.tcl where an end misses on extracted
# wires. laypnr's repair_routed_timing repairs on extracted parasitics,
# routes the changed nets again, extracts again and takes back a round that
# made timing worse. SLVT cells stay out, as in the hold repair before
# routing.

repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
