# ============================================================================
# stage.tcl -- helpers shared by the flow stages
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc block_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
proc write_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc stage_failed {message} {
  puts stderr "STAGE FAILED: $message"
  exit 1
}

proc report_to {file args} {
  with_output_to_variable text $args
  set channel [open $file w]
  puts $channel $text
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# SLVT cells
# ----------------------------------------------------------------------------
# Where the SLVT flavour is read, setup repair alone may use it, and for
# combinational cells only. Flops, clock gates, the clock tree, port buffers
# and hold buffers stay RVT or LVT, so that SLVT never shortens a path that
# hold depends on more than setup repair asked for.
proc slvt_read {} {
  return [expr {[info exists ::threshold_flavours] && "SLVT" in $::threshold_flavours}]
}

proc keep_slvt_out {} {
  if {[slvt_read]} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

proc let_slvt_in {} {
  if {![slvt_read]} {
    return
  }
  set cells {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    set name [get_name $cell]
    set usable 1
    foreach pattern [concat $::dont_use_cells {DFF* SDF* ICG* DHL* DLL* ASYNC*}] {
      if {[string match $pattern $name]} {
        set usable 0
        break
      }
    }
    if {$usable} {
      lappend cells $cell
    }
  }
  unset_dont_use $cells
}
