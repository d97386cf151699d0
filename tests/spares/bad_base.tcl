# ============================================================================
# bad_base.tcl -- a spare base with one planted fault, for the check's test
# ============================================================================
# Reads SPARE_BAD_IN (a DEF of CHECK_BLOCK), plants the fault SPARE_BAD and
# writes SPARE_BAD_OUT. Deliberate test input: never a layout to use.
#   drop_group    removes every cell of the first group of the first cluster
#   load_output   gives the first spare inverter's output a load: a new
#                 buffer outside the spare groups

set block_name [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : "wdec_partition"}]
set here [file normalize [file dirname [info script]]]
source $here/../../flow/$block_name/setup.tcl
source $here/../../flow/common/spares.tcl
source $here/../../flow/$block_name/spares.tcl

read_def $::env(SPARE_BAD_IN)
set block [ord::get_db_block]
set group "${spares::prefix}[lindex $spare_clusters 0]_0"

switch -- $::env(SPARE_BAD) {
  drop_group {
    set dropped 0
    foreach inst [$block getInsts] {
      if {[string match "${group}_*" [spares::plain_name [$inst getName]]]} {
        odb::dbInst_destroy $inst
        incr dropped
      }
    }
    puts "bad_base: removed $dropped cells of $group"
  }
  load_output {
    set inst [$block findInst "${group}_invx1_0"]
    if {$inst eq "NULL"} {
      error "bad_base: no ${group}_invx1_0"
    }
    set net [odb::dbNet_create $block bad_base_load]
    [$inst findITerm Y] connect $net
    set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_base_buffer]
    [$load findITerm A] connect $net
    lassign [$inst getLocation] x y
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    puts "bad_base: ${group}_invx1_0/Y drives bad_base_buffer"
  }
  default {
    error "bad_base: unknown fault $::env(SPARE_BAD)"
  }
}
write_def $::env(SPARE_BAD_OUT)
