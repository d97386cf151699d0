# ============================================================================
# bad_base.tcl -- a spare base with one planted fault, for the check's test
# ============================================================================
# Reads SPARE_BAD_IN (a DEF of CHECK_BLOCK), plants the fault SPARE_BAD and
# writes SPARE_BAD_OUT. Deliberate test input: never a layout to use.
#   drop_group    removes every cell of the first group of the first cluster
#   load_output   gives the first spare inverter's output a load: a new
#                 buffer outside the spare groups
#   open_input    takes one input of a spare gate off its tie net
#   tie_clock     puts a spare flop's clock on its group's tie net
#   into_band     moves the first group into the first activation bus band
#   swap_vt       puts a spare gate on its LVT twin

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
  open_input {
    set inst [$block findInst "${group}_nand2x1_0"]
    [$inst findITerm B] disconnect
    puts "bad_base: ${group}_nand2x1_0/B open"
  }
  tie_clock {
    set inst [$block findInst "${group}_sdfhx1_0"]
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet "${group}_tielo_0"]
    puts "bad_base: ${group}_sdfhx1_0/CLK on ${group}_tielo_0"
  }
  into_band {
    lassign [lindex [spare_keep_out_bands] 0] low high
    set cells {}
    set bottom ""
    foreach inst [$block getInsts] {
      if {[string match "${group}_*" [spares::plain_name [$inst getName]]]} {
        lappend cells $inst
        set y [lindex [$inst getLocation] 1]
        if {$bottom eq "" || $y < $bottom} {
          set bottom $y
        }
      }
    }
    # Whole rows up, so that the group lands a few rows inside the band
    set row [dbu 0.27]
    set target [expr {(([dbu $low] + 4 * $row) / $row) * $row}]
    set shift [expr {$target - $bottom}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + $shift}]
      $inst setPlacementStatus FIRM
    }
    puts "bad_base: [llength $cells] cells of $group moved into the band $low to $high"
  }
  swap_vt {
    set inst [$block findInst "${group}_xor2x1_0"]
    $inst swapMaster [[ord::get_db] findMaster XOR2x1_ASAP7_75t_L]
    puts "bad_base: ${group}_xor2x1_0 on XOR2x1_ASAP7_75t_L"
  }
  default {
    error "bad_base: unknown fault $::env(SPARE_BAD)"
  }
}
write_def $::env(SPARE_BAD_OUT)
