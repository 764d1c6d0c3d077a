# KIT AND DESIGN
set mode $::env(MODE)
set design [expr {[info exists ::env(DESIGN_INPUT)] ? $::env(DESIGN_INPUT) : "build/flow/synth/aswan_rohcd.v"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
if {[file extension $design] ne ".odb"} {
  read_verilog $design
  link_design aswan_rohcd
}

# RECORDING
# Every exception command is recorded as the SDC reader runs it, with its
# text as written and its arguments as the timer received them.
set exception_commands {
  set_false_path set_max_delay set_min_delay set_multicycle_path
  set_case_analysis set_disable_timing set_clock_groups set_logic_zero
  set_logic_one set_logic_dc
}
set exceptions {}
set recording 1

proc record {command operation} {
  if {!$::recording} {
    return
  }
  set text $command
  set file ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame cmd] || [string match "record *" [dict get $frame cmd]]} {
      continue
    }
    if {[dict get $frame type] eq "source"} {
      set text [dict get $frame cmd]
      set file "[file tail [dict get $frame file]]:[dict get $frame line]"
      break
    }
    if {[dict get $frame type] eq "eval" && [dict exists $frame proc]
        && [dict get $frame proc] eq "::sta::include_file"} {
      set text [dict get $frame cmd]
      set file [sdc_file_of $text]
      break
    }
  }
  lappend ::exceptions [list $file $text $command]
}

# The SDC files of the mode, the mode's own first, then those it sources.
proc sdc_files {file} {
  set handle [open $file]
  set content [read $handle]
  close $handle
  set files [list $file]
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(flow/\S+\.sdc)} $content] {
    lappend files {*}[sdc_files $sourced]
  }
  return $files
}

proc sdc_file_of {text} {
  foreach file $::sdc_files {
    set handle [open $file]
    set content [read $handle]
    close $handle
    if {[string first $text $content] >= 0} {
      set line [llength [split [string range $content 0 [string first $text $content]] \n]]
      return "[file tail $file]:$line"
    }
  }
  return ""
}

set sdc_files [sdc_files flow/constraints/$mode.sdc]
foreach command $exception_commands {
  trace add execution $command enter record
}
read_sdc flow/constraints/$mode.sdc
set recording 0

# ENDPOINT SETS
# The endpoint set is taken once, with every constraint read. Lifting a case
# later makes the timer list register clock pins as endpoints too, which
# carry the slack of the paths through them and no check.
proc timed_endpoints {} {
  set found {}
  foreach pin $::all_endpoints {
    if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
      dict set found [get_full_name $pin] 1
    }
  }
  return $found
}

# A held input has no input delay once its case is lifted, so its paths are
# found among the unconstrained ones.
proc path_endpoints {selection {unconstrained 0}} {
  set found {}
  if {[llength $selection] == 0} {
    return $found
  }
  if {$unconstrained} {
    lappend selection -unconstrained
  }
  foreach delay {max min} {
    foreach end [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      dict set found [get_full_name [[$end vertex] pin]] 1
    }
  }
  return $found
}

set all_endpoints [sta::endpoints]
set endpoint_names {}
foreach pin $all_endpoints {
  dict set endpoint_names [get_full_name $pin] 1
}
set timed [timed_endpoints]

# COUNTS
set path_keys {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set excepted {}
set rows {}
foreach exception $exceptions {
  lassign $exception file text command
  set name [lindex $command 0]
  set removed 0
  set removed_names {}
  if {$name eq "set_case_analysis"} {

    # Case analysis: the endpoints of paths from or through the held pins with
    # the case lifted, and the checks that the case removes.
    set value [lindex $command 1]
    set objects [lindex $command end]
    set ports {}
    set pins {}
    set covered {}
    foreach object $objects {
      set object_name [get_full_name $object]
      if {[sta::object_type $object] eq "Port"} {
        lappend ports $object
      } else {
        lappend pins $object
      }
      if {[dict exists $endpoint_names $object_name]} {
        dict set covered $object_name 1
      }
    }
    unset_case_analysis $objects
    set lifted [timed_endpoints]
    if {[llength $ports]} {
      set covered [dict merge $covered [path_endpoints [list -from $ports] 1]]
    }
    if {[llength $pins]} {
      set covered [dict merge $covered [path_endpoints [list -through $pins] 1]]
    }
    set_case_analysis $value $objects
    foreach pin [dict keys $lifted] {
      if {![dict exists $timed $pin]} {
        incr removed
        lappend removed_names $pin
        dict set excepted $pin 1
      }
    }
    set held [llength $objects]
  } else {

    # Path exceptions: the endpoints of the paths that the exception names.
    set selection {}
    set words [lrange $command 1 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
      if {[lindex $words $index] in $path_keys} {
        lappend selection [lindex $words $index] [lindex $words [incr index]]
      }
    }
    set covered [path_endpoints $selection]
    foreach pin [dict keys $covered] {
      dict set excepted $pin 1
    }
    set held ""
  }
  lappend rows [list $file $text $held [dict size $covered] $removed [lrange $removed_names 0 19]]
}

# REPORT
set cells [llength [get_cells -hierarchical *]]
set report_file build/flow/reports/exceptions_${mode}_[file rootname [file tail $design]].txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "mode $mode, design $design, $cells instances, slow corner"
puts $report "endpoints [llength $all_endpoints], timed [dict size $timed], in exceptions [dict size $excepted]"
puts $report ""
puts $report [format "%-16s %6s %9s %9s  %s" file pins endpoints removed command]
foreach row $rows {
  lassign $row file text held covered removed removed_names
  puts $report [format "%-16s %6s %9d %9d  %s" $file $held $covered $removed [regsub -all {\s+} $text " "]]
  foreach pin $removed_names {
    puts $report [format "%42s %s" "removes" $pin]
  }
}
close $report
puts [read [set handle [open $report_file]]]
close $handle
