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
