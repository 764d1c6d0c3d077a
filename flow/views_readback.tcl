source flow/common.tcl

set kind $::env(READBACK_KIND)
set problems {}

# Every message of the tool while it reads a view is kept, and any warning
# or error other than the named ones fails the read-back, as for the mode
# constraints.
proc read_strictly {what script {expected {}}} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    error "$what: $result"
  }
  set found {}
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages] {
    regexp {\[(?:WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> id
    if {$id ni $expected} {
      lappend found $line
    }
  }
  if {[llength $found]} {
    error "$what does not read cleanly ([llength $found] warnings or errors), first: [lindex $found 0]"
  }
}

proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

proc finish {what} {
  if {[llength $::problems]} {
    error "$what: [llength $::problems] problems"
  }
  puts "PASS $what"
}

# The kit's views of every SRAM that the netlist instantiates, at one corner.
proc read_kit_views {netlist corner {with_liberty 1}} {
  global platform_dir sram_dir
  set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corners $corner] cells macros
  set handle [open $netlist]
  set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_1P_[0-9x]+_c[0-9]_bm_bist} [read $handle]]]
  close $handle
  read_strictly "technology LEF" {read_lef $platform_dir/lef/sg13g2_tech.lef}
  read_strictly "standard-cell LEF" {read_lef $platform_dir/lef/sg13g2_stdcell.lef}
  foreach sram $srams {
    read_strictly "$sram LEF" {read_lef $sram_dir/lef/$sram.lef}
  }
  if {$with_liberty} {
    read_strictly "standard-cell Liberty" {read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib}
    foreach sram $srams {
      read_strictly "$sram Liberty" {read_liberty $sram_dir/lib/${sram}_$macros.lib}
    }
  }
}

switch $kind {
  lef {
    # LEF AND LIBERTY
    set lef $::env(VIEW_LEF)
    read_strictly "technology LEF" {read_lef $platform_dir/lef/sg13g2_tech.lef}
    read_strictly $lef {read_lef $lef}
    set master [[ord::get_db] findMaster aswan_rohcd]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
      error "$lef has no block aswan_rohcd"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]

    # Signal pins sit on the plan's edge, horizontal ones on Metal3 and
    # vertical ones on Metal2.
    set edges {
      west  {core_clk core_rst_n por_rst_n s_axis_*}
      east  {m_axis_* fb_*}
      north {m_axi_*}
      south {ahb_* fabric_clk fabric_rst_n scan_* test_mode}
    }
    set lef_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name $mterm
        dict set lef_pins $name [string tolower [$mterm getSigType]]
        continue
      }
      dict set lef_pins $name [string tolower [$mterm getIoType]]
      set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
      if {[llength $boxes] != 1} {
        problem "pin $name has [llength $boxes] shapes"
        continue
      }
      set box [lindex $boxes 0]
      set edge ""
      dict for {side patterns} $edges {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set edge $side
          }
        }
      }
      set layer [[$box getTechLayer] getName]
      switch $edge {
        west    {set ok [expr {[$box xMin] == 0 && $layer eq "Metal3"}]}
        east    {set ok [expr {[$box xMax] == $width && $layer eq "Metal3"}]}
        north   {set ok [expr {[$box yMax] == $height && $layer eq "Metal2"}]}
        south   {set ok [expr {[$box yMin] == 0 && $layer eq "Metal2"}]}
        default {set ok 0}
      }
      if {!$ok} {
        problem "pin $name is on $layer at ([$box xMin] [$box yMin]) dbu, not on the [expr {$edge eq "" ? "plan's" : $edge}] edge"
      }
    }

    # Each Liberty view has the LEF's pins with the same directions, and its
    # supply pins are pg_pins.
    foreach liberty $::env(VIEW_LIBERTY) {
      if {[catch {read_strictly $liberty {read_liberty $liberty}} message]} {
        problem $message
      }
      set cell_name [file rootname [file tail $liberty]]/aswan_rohcd
      set cells [get_lib_cells -quiet $cell_name]
      if {[llength $cells] != 1} {
        problem "$liberty has no cell $cell_name"
        continue
      }
      set liberty_pins {}
      foreach pin [get_lib_pins $cell_name/*] {
        if {![$pin is_bus]} {
          dict set liberty_pins [get_name $pin] [string map {bidirect inout} [get_property $pin direction]]
        }
      }
      foreach name [dict keys $supply_pins] {
        set pin [$cells find_liberty_port $name]
        if {$pin ne "NULL" && [$pin is_pwr_gnd]} {
          dict set liberty_pins $name [get_property $pin direction]
        }
      }
      dict for {name direction} $lef_pins {
        if {![dict exists $liberty_pins $name]} {
          problem "LEF pin $name is missing from $liberty"
        } elseif {[dict get $liberty_pins $name] ne $direction} {
          problem "pin $name is $direction in the LEF and [dict get $liberty_pins $name] in $liberty"
        }
      }
      dict for {name direction} $liberty_pins {
        if {![dict exists $lef_pins $name]} {
          problem "$liberty pin $name is missing from the LEF"
        }
      }
    }

    # SUPPLY PINS
    # VDD and VSS are the 12 um TopMetal1 landings at the IR check's sources.
    set handle [open $::env(SIGNOFF_CONFIG)]
    set config [read $handle]
    close $handle
    foreach net_name {VDD VSS} {
      if {![dict exists $supply_pins $net_name]} {
        problem "the LEF has no supply pin $net_name"
        continue
      }
      if {![regexp "\nsources\\.$net_name = \\\[(.*?)\n\\\]" $config -> listed]} {
        error "$::env(SIGNOFF_CONFIG) lists no sources.$net_name"
      }
      set sources [lmap {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $listed] {
        list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      }]
      set boxes [concat {*}[lmap mpin [[dict get $supply_pins $net_name] getMPins] {$mpin getGeometry}]]
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set landing [list $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$layer ne "TopMetal1" || [$box getDX] != 12 * $dbu || [$box getDY] != 12 * $dbu} {
          problem "$net_name pin shape on $layer at ([$box xMin] [$box yMin]) dbu is no 12 um TopMetal1 landing"
        } elseif {$landing ni $sources} {
          problem "$net_name landing centred at ([lindex $landing 1] [lindex $landing 2]) dbu is no IR source"
        }
      }
      if {[llength $boxes] != [llength $sources]} {
        problem "$net_name has [llength $boxes] pin shapes for [llength $sources] sources"
      }
    }

    # OBSTRUCTIONS
    # Every layer that the block draws on is obstructed, and nothing of the
    # block below TopMetal1 lies in the keep-out.
    set keep_out [expr {round($::env(VIEW_KEEP_OUT) * $dbu)}]
    set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
      dict incr obstructed [[$box getTechLayer] getName]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {![dict exists $obstructed $layer]} {
        problem "the LEF has no obstruction on $layer"
      }
    }
    if {[dict exists $obstructed TopMetal2]} {
      problem "the LEF obstructs TopMetal2, which belongs to the chip"
    }
    set inside 0
    foreach box $shapes {
      if {[[$box getTechLayer] getName] in $low_layers && [$box xMin] < $keep_out && [$box yMin] < $keep_out} {
        incr inside
      }
    }
    if {$inside} {
      problem "$inside shapes below TopMetal1 lie in the keep-out"
    }
    puts "INFO [dict size $lef_pins] pins, [dict size $supply_pins] of them supply pins, obstructions: $obstructed"
    finish "LEF and Liberty read-back"
  }
  netlist {
    # NETLIST
    set netlist $::env(VIEW_NETLIST)
    read_kit_views $netlist slow
    read_strictly $netlist {read_verilog $netlist}
    read_strictly "link of $netlist" {link_design aswan_rohcd}
    set block [ord::get_db_block]
    puts "INFO [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
    finish "netlist read-back"
  }
  supply_netlist {
    # NETLIST WITH SUPPLIES
    # The kit's standard-cell Liberty has no pg_pins, so this netlist is
    # linked against the LEF views alone, which have the supply pins. Every
    # master then lacks a Liberty cell (ORD-2011), which is expected here.
    set netlist $::env(VIEW_NETLIST)
    read_kit_views $netlist slow 0
    read_strictly $netlist {read_verilog $netlist}
    read_strictly "link of $netlist" {link_design aswan_rohcd} ORD-2011
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          if {[incr open] <= 10} {
            problem "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
          }
        }
      }
    }
    if {$open > 10} {
      problem "$open supply pins in all have no net"
    }
    puts "INFO [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
    finish "netlist with supplies read-back"
  }
  timing {
    # CONSTRAINTS AND PARASITICS
    # One mode and one corner in a session, as the sign-off times them.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set netlist $::env(VIEW_NETLIST)
    set spef $::env(VIEW_SPEF)
    read_kit_views $netlist $corner
    read_strictly $netlist {read_verilog $netlist}
    read_strictly "link of $netlist" {link_design aswan_rohcd}
    read_strictly $spef {read_spef $spef}
    read_strictly $::env(VIEW_SDC) {read_sdc $::env(VIEW_SDC)}

    # Every driver with a load has parasitics. Spare cells and unread inputs
    # drive nothing.
    set annotation_file [file rootname $::env(VIEW_REPORT)]_unannotated.txt
    report_parasitic_annotation -report_unannotated > $annotation_file
    set handle [open $annotation_file]
    set annotation [read $handle]
    close $handle
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
          -> count drivers partial partial_drivers]} {
      error "$annotation_file cannot be read"
    }
    if {$partial} {
      problem "$partial drivers have parasitics on part of their net in $spef"
    }
    set drivers [lmap line [split [string trim $drivers] \n] {string trim $line}]
    if {[llength $drivers] != $count} {
      error "report_parasitic_annotation listed [llength $drivers] of $count unannotated drivers"
    }
    set unloaded 0
    set loaded {}
    foreach driver $drivers {
      if {[llength [get_pins -quiet $driver]] == 1} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
      } elseif {[llength [get_ports -quiet $driver]] == 1} {
        set net [get_nets -quiet $driver]
      } else {
        error "unannotated driver $driver is neither a pin nor a port"
      }
      if {$net in {"" NULL} || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                              && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        incr unloaded
      } else {
        lappend loaded $driver
      }
    }
    if {[llength $loaded]} {
      problem "[llength $loaded] drivers with a load have no parasitics in $spef, first: [lrange $loaded 0 9]"
    }
    puts "INFO $count drivers without parasitics, $unloaded of them without a load"

    # TIMING REPORTS
    set report [open $::env(VIEW_REPORT) w]
    puts $report [format "%-6s %-5s %10s %10s %10s %10s" mode corner setup_ns tns_ns hold_ns hold_tns_ns]
    puts $report [format "%-6s %-5s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $report
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(VIEW_REPORT)
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(VIEW_REPORT)
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $::env(VIEW_REPORT)
    report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 >> $::env(VIEW_REPORT)
    finish "constraints and parasitics read-back, $mode at $corner"
  }
  default {
    error "unknown READBACK_KIND $kind"
  }
}
