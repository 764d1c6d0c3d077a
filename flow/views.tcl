source flow/common.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set kind $::env(VIEW_KIND)
set output $::env(FLOW_OUTPUT)

# CORNERS
# name {standard-cell Liberty, SRAM Liberty, RC scale}
# The platform's extraction rules are nominal. The slow and fast views scale
# resistance and capacitance by 1.12 and 0.88, as the sign-off does.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ  {typ_1p20V_25C   typ_1p20V_25C   1.00}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

proc read_corner {corner} {
  global corners platform_dir sram_dir block
  lassign [dict get $corners $corner] cells macros
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
  set srams [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
  }]]
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$macros.lib
  }
}

proc read_parasitics {} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    puts "WARNING: no VIEW_SPEF, nominal parasitics estimated from placement"
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
}

# MODE CONSTRAINTS
# The tree is built, so every clock is propagated and the port budgets count
# from the mean arrival at the registers. The parasitics are read first, or
# the register nearest the mean is chosen on clock nets without wires. The
# views first written for release 1.6 named u_ingress pb_write_data[79] so,
# and timed with them the block read -0.263 ns of setup at the slow corner,
# where the same database read +0.034 ns with the register chosen after the
# parasitics.
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_constraints flow/constraints/$mode.sdc
}

# VIEWS
switch $kind {
  lef {
    # The keep-out's routing obstructions only hold the block's own router
    # out. They are dropped here, and shapes are bloated instead of whole
    # layers, so that the chip sees Metal1 to Metal5 open for its process
    # monitor and probe pads. TopMetal1 straps still cross the keep-out and
    # stay obstructions there.
    set dbu [$block getDbUnitsPerMicron]
    set keep_out [expr {round([[odb::dbDoubleProperty_find $block floorplan_keep_out] getValue] * $dbu)}]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] <= $keep_out && [$box yMax] <= $keep_out} {
        odb::dbObstruction_destroy $obstruction
      }
    }

    # SUPPLY PINS
    # The chip reaches the grid only at the TopMetal1 feed landings, so each
    # supply pin is the set of 12 um landing pads of its net. The grid's edge
    # stubs from pdngen would invite taps where no feed is planned.
    set pad_size [expr {12 * $dbu}]
    foreach net_name {VDD VSS} {
      set bterm [$block findBTerm $net_name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set pads 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
              && [$box getDX] == $pad_size && [$box getDY] == $pad_size} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr pads
          }
        }
      }
      if {$pads != 10} {
        error "$net_name has $pads TopMetal1 landing pads, not 10"
      }
    }
    write_abstract_lef -bloat_factor 1 $output
  }
  netlist {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}}]
        if {![llength $signals]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $output
    write_verilog -include_pwr_gnd [file rootname $output].pg.v
  }
  spef {
    set corner $::env(VIEW_CORNER)
    set scale [lindex [dict get $corners $corner] 2]
    file delete $output
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $output
    if {![file exists $output]} {
      error "extraction wrote no parasitics"
    }
  }
  liberty {
    # With several corners loaded, the fast model would get the slow
    # clock-to-output, so each corner has a session of its own.
    set corner $::env(VIEW_CORNER)
    read_corner $corner

    # The port driver is left out, because write_timing_model would count it
    # into every arc and the chip has its own drivers.
    read_parasitics
    rename set_driving_cell set_driving_cell_from_sdc
    proc set_driving_cell {args} {}
    read_mode func
    rename set_driving_cell {}
    rename set_driving_cell_from_sdc set_driving_cell

    write_timing_model -library_name aswan_rohcd_$corner -cell_name aswan_rohcd $output

    # SUPPLY PINS
    # write_timing_model gives the supply ports as signal inputs. They are
    # turned into pg_pins at the corner's voltage, so that the chip's tools
    # see VDD and VSS as the LEF does.
    set handle [open $output]
    set text [read $handle]
    close $handle
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> supply]} {
      error "$output has no nom_voltage"
    }
    foreach {net_name type} {VDD primary_power VSS primary_ground} {
      set pin "\n(\[ \]*)pin\\(\"$net_name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set pg_pin "\n\\1pg_pin(\"$net_name\") {\n\\1  pg_type : $type;\n\\1  voltage_name : $net_name;\n\\1}"
      if {[regsub $pin $text $pg_pin text] != 1} {
        error "$output has no plain input pin $net_name"
      }
    }
    regsub {\n( *)nom_process} $text "\n\\1voltage_map (VDD, $supply);\n\\1voltage_map (VSS, 0.0);\n\n\\1nom_process" text
    set handle [open $output w]
    puts -nonewline $handle $text
    close $handle
  }
  sdc {
    read_corner slow
    read_parasitics
    read_mode $::env(VIEW_MODE)
    write_sdc -no_timestamp -digits 4 $output
  }
  default {
    error "unknown VIEW_KIND $kind"
  }
}
