set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the kit's views for the standard cells and for the named SRAM masters,
# at the slow corner (setup) and the fast corner (hold).
proc read_kit {srams {with_lefs 1}} {
  global platform_dir sram_dir
  if {$with_lefs} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach sram $srams {
      read_lef $sram_dir/lef/$sram.lef
    }
  }
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
}

# Open the previous stage's database with the Liberty of every macro in it.
proc open_stage {odb} {
  read_db $odb
  set srams {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend srams [$master getName]
      }
    }
  }
  read_kit $srams 0
}

# Read one mode's constraints. Any warning while reading them, such as a
# query that matches nothing, stops the flow.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "$sdc: $result"
  }
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
    error "$sdc does not read cleanly"
  }
}

# Stop on any endpoint or start point that the constraints leave untimed.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "check_setup reports unconstrained or unclocked logic"
  }
}

# Ports by edge, in regions found from the placed macros: the input stream
# on the west with core_clk and the core resets at mid-height, the output
# stream and feedback on the east between the feedback queue and the context
# group, AXI on the north west of the tag macro, and AHB, fabric clock and
# reset, scan and test on the south east of the keep-out.
proc place_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo 20.0
  set keep_out [[odb::dbDoubleProperty_find $block floorplan_keep_out] getValue]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set context_bottom $die_height
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *g_context_data* $name] && [[$inst getMaster] isBlock]} {
      set context_bottom [expr {min($context_bottom, double([$box yMin]) / $dbu)}]
    } elseif {[string match *u_tag_sram* $name] && [[$inst getMaster] isBlock]} {
      set tag_x [expr {double([$box xMin]) / $dbu}]
    } elseif {[string match *u_feedback_sram* $name] && [[$inst getMaster] isBlock]} {
      set feedback_top [expr {double([$box yMax]) / $dbu}]
    }
  }

  set middle [expr {$die_height / 2}]
  set range {apply {{from to} {format %.2f-%.2f $from $to}}}
  set_io_pin_constraint -region left:[{*}$range [expr {$middle - 20}] [expr {$middle + 20}]] \
    -pin_names [port_names {core_clk core_rst_n por_rst_n}]
  set_io_pin_constraint -region left:[{*}$range [expr {$keep_out + $halo}] [expr {$context_bottom - $halo}]] \
    -pin_names [port_names {s_axis_*}]
  set_io_pin_constraint -region right:[{*}$range [expr {$feedback_top + $halo}] [expr {$context_bottom - $halo}]] \
    -pin_names [port_names {m_axis_* fb_*}]
  set_io_pin_constraint -region top:[{*}$range $halo [expr {$tag_x - $halo}]] \
    -pin_names [port_names {m_axi_*}]
  set_io_pin_constraint -region bottom:[{*}$range [expr {$keep_out + $halo}] [expr {$die_width - $halo}]] \
    -pin_names [port_names {ahb_* fabric_clk fabric_rst_n scan_* test_mode}]

  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
    -exclude left:[{*}$range 0 [expr {$keep_out + $halo}]] -exclude bottom:[{*}$range 0 [expr {$keep_out + $halo}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# repair_design leaves nets under case analysis alone, and scan enable and
# test mode are constant in every mode. Their case analysis is lifted while
# the design is repaired, so that both get a buffer tree within the fanout
# limit, and set again afterwards.
proc repair_electrical {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  repair_design
  set_case_analysis 0 $controls
}

# Every macro stays where the floorplan put it: inside the core, on the
# manufacturing grid, clear of the keep-out and of the other macros' halos.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set keep_out [expr {round([[odb::dbDoubleProperty_find $block floorplan_keep_out] getValue] * $dbu)}]
  set halo [expr {20 * $dbu}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
      error "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "$name is off the manufacturing grid"
    }
    if {[$box xMin] < $keep_out && [$box yMin] < $keep_out} {
      error "$name lies in the keep-out"
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo
          && [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
        error "$name is within a halo of [$other getName]"
      }
    }
  }
}

# Setup and hold slack at both corners, in func and with scan enable freed
# for the shift paths, then the ten worst paths of each kind.
proc write_slack_report {file} {
  set report [open $file w]
  puts $report [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_ns tns_ns hold_ns hold_tns_ns]
  foreach mode {func scan} {
    if {$mode eq "scan"} {
      unset_case_analysis [get_ports scan_en]
    }
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      puts $report [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  close $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $file
}

# The platform's layer RC is nominal, while the sign-off's slow corner takes
# RC 12% above nominal and its fast corner 12% below. Every estimate before
# routing uses the same scaling, so that repair sees the sign-off's corners.
set rc_scale {slow 1.12 fast 0.88}

proc set_layer_parasitics {} {
  global platform_dir rc_scale
  rename ::set_layer_rc ::nominal_set_layer_rc
  rename ::set_wire_rc ::nominal_set_wire_rc
  foreach {corner scale} $rc_scale {
    set ::rc_corner $corner
    set ::rc_factor $scale
    proc ::set_layer_rc {args} {
      ::nominal_set_layer_rc {*}[scaled_rc $args] -corner $::rc_corner
    }
    proc ::set_wire_rc {args} {
      ::nominal_set_wire_rc {*}[scaled_rc $args] -corner $::rc_corner
    }
    source $platform_dir/setRC.tcl
  }
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::nominal_set_layer_rc ::set_layer_rc
  rename ::nominal_set_wire_rc ::set_wire_rc
}

proc scaled_rc {arguments} {
  set scaled {}
  set scale_next 0
  foreach word $arguments {
    if {$scale_next} {
      set word [expr {$word * $::rc_factor}]
    }
    set scale_next [expr {$word in {-resistance -capacitance}}]
    lappend scaled $word
  }
  return $scaled
}

# Cells added by a stage (tree, hold and repair buffers, spares) get their
# supply pins here, since the global connection rules act only when run.
proc write_stage {} {
  global_connect
  write_db $::env(FLOW_OUTPUT)
}

# repair_timing can string a chain of single-fanout rebuffer cells into a
# path and then fail on it: one decoder path carried 17 of them (2 ns) after
# placement repair. Chains of three or more are removed; the caller repairs
# again without buffering.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]
        && [llength [$input getITerms]] == 2} {
      dict set chained [$inst getName] [[$driver getInst] getName]
    }
  }
  set names {}
  dict for {name previous} $chained {
    set length 1
    set link $previous
    while {[dict exists $chained $link] && $length < 3} {
      set link [dict get $chained $link]
      incr length
    }
    if {$length >= 2} {
      lappend names $name $previous
    }
  }
  set names [lsort -unique $names]
  puts "Removing [llength $names] chained rebuffer cells"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
