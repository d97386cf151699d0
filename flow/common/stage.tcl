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

# ----------------------------------------------------------------------------
# Pins of an earlier layout
# ----------------------------------------------------------------------------
# Places every signal pin where a DEF file has it, as one rectangle on its
# layer. A pin that the file lacks or draws otherwise stops the stage.
proc copy_pins {def_file} {
  set channel [open $def_file]
  set def_text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units] ||
      ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pin_text]} {
    stage_failed "no units or pins in $def_file"
  }

  set copied 0
  foreach entry [split $pin_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {[regexp -all {LAYER } $entry] != 1 ||
        ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
      stage_failed "pin $name in $def_file is not one rectangle facing north"
    }
    set center_x [expr {($x + ($x1 + $x2) / 2.0) / $def_units}]
    set center_y [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]
    set size [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
    place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size $size
    incr copied
  }

  set signal_pins 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$copied != $signal_pins} {
    stage_failed "$copied pins copied from $def_file, the netlist has $signal_pins"
  }
  puts "pins: $copied copied from $def_file"
}
