source flow/common.tcl
source flow/decap_cells.tcl
source flow/hard_diodes.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
set_layer_parasitics
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# flow/extract.tcl wrote the routed block's SPEF at the sign-off's corners.
# The nets that the repair changes have no estimate of their wires, so the
# repair times them with none (EST-0027: wire load models, of which the kit
# has none), and each round's own figure comes out optimistic. A placement
# estimate read before the SPEF stopped the round at repair_design with
# EST-0104 (inconsistent parasitics state), so it is not used.
foreach {corner scale} $rc_scale {
  read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}

# The constraints follow the parasitics, because the port budgets take
# their reference register from the clock arrivals at read time. Read
# first, they picked a register 0.3 ns late, and input setup read that much
# short while input hold went unseen.
read_constraints flow/constraints/func.sdc

# Cells that the repair adds or resizes are legalized with every other cell
# locked, so that only they move and the other wires stay valid.
proc legalize_new_cells {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc pin_snapshot {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return $pins
}

# Every net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires. Fill and decap cells are left out.
proc changed_nets {cells_before pins_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pins_before $name]
        || [dict get $pins_before $name] != [llength [$net getITerms]])} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}

# Pins whose extracted slew or capacitance breaks the Liberty limit after
# repair_design, or comes within the fraction given of it. repair_design
# judges its fix with its own wire estimate, which takes the straight route;
# a net that the router leads round an SRAM can carry three times the
# estimated capacitance (an o21ai_1 in the context cache drove 0.298 pF
# extracted against 0.094 pF estimated, 4.5 ns of slew), so the estimate
# counts it as repaired while the limit is still broken. A buf_8 goes beside
# the driver of each such net, so that the driver sees only the buffer's
# input, and beside each input whose own slew limit is broken on a net whose
# driver got none (an SRAM's data inputs allow 0.595 ns). Clock nets, nets
# with a port and dont_touch nets are left alone. The buffers are named after
# the round, so that later rounds add their own.
# The fraction: on the release 1.2 database the sign-off's extraction read
# an SRAM address input at 0.6054 ns against 0.5952 ns where the flow's read
# 0.5791 ns (97.3%), so pins within 5% of a limit count as over it.
proc extracted_violators {fraction} {
  set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -max_count 20000 -digits 4; sta::redirect_string_end]
  set pins {}
  set lines 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)$} [string trim $line] -> pin limit actual]} {
      incr lines
      if {$actual > $fraction * $limit} {
        lappend pins $pin
      }
    }
  }
  if {$lines == 0} {
    error "ECO: report_check_types gave no slew or capacitance line to read"
  }
  return [lsort -unique $pins]
}

# SRAM outputs whose extracted load comes within 5% of the macros' 64 fF
# limit (the kit's Liberty, every SRAM view). With the release 1.2 fix
# below, a third round on that run's database left one output at 64.77 fF
# by the sign-off's count, which report_check_types had not listed.
proc near_limit_memory_outputs {limit} {
  set scene [sta::find_scene slow]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [$net capacitance $scene max] > $limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# The report names pins as STA does; the database escapes the brackets in
# an instance's name but not in its terminal's.
proc db_iterm {name} {
  set slash [string last / $name]
  set inst [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]
  return [[ord::get_db_block] findITerm $inst/[string range $name [expr {$slash + 1}] end]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SRAM input pins carry Metal2 of their own whose gate joins only at
# Metal3, which check_antennas does not see (flow/antenna_sram_screen.py).
# A standard-cell gate whose Metal2 piece the screen reads over the limit
# gets an antenna diode beside it. The strict antenna deck marked
# place39129/A of release 1.3 at 256 against 200, where the flow's check
# and the sign-off's passed.
proc add_sram_antenna_diodes {prefix limit} {
  global platform_dir sram_dir reports
  set block [ord::get_db_block]
  set verbose $reports/${prefix}_antenna_verbose.txt
  check_antennas -verbose -report_file $verbose
  set lines [split [exec python3 flow/antenna_sram_screen.py $verbose $limit \
    $platform_dir/lef/sg13g2_stdcell.lef {*}[glob $sram_dir/lef/*.lef]] "\n"]
  file delete $verbose
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach line $lines {
    if {[regexp {^screened (\d+)$} $line -> screened]} {
      continue
    }
    lassign $line net_name pin_name ratio
    set iterm [$block findITerm $pin_name]

    # check_antennas prints hierarchical instance names without the escapes
    # that the database keeps on their brackets.
    if {$iterm eq "NULL" && ![string match {*\\*} $pin_name]} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: the antenna screen names $pin_name, which has no net"
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$added]
    lassign [pin_centre $iterm] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    puts [format "ECO: antenna diode %s_%d at %s (Metal2 ratio %s with the SRAM pins' own Metal2)" $prefix $added $pin_name $ratio]
    incr added
  }
  if {![info exists screened]} {
    error "ECO: the antenna screen gave no count"
  }
  puts "ECO: the SRAM antenna screen read $screened standard-cell pins on SRAM input nets"
  return $added
}

proc add_buffer_at {name iterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  if {$buffer eq "NULL"} {
    error "ECO: cannot create buffer $name"
  }
  lassign [pin_centre $iterm] x y
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {max(0, $x - $width / 2)}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buf_8 beside each driver in the dict (net name to driver pin); the
# driver then sees only the buffer's input, and the buffer drives the net.
proc buffer_drivers {prefix drivers} {
  set block [ord::get_db_block]
  set added 0
  dict for {net_name driver} $drivers {
    set net [$driver getNet]
    set buffer [add_buffer_at ${prefix}_$added $driver]
    set inner [odb::dbNet_create $block ${prefix}_net_$added]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    incr added
  }
  return $added
}

# A net that may take a buffer: a signal net of a standard cell's output,
# with no port and not dont_touch.
proc bufferable_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    return 0
  }
  return [expr {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# An input over its limit gets a buffer at its net's driver too: the slew at
# an input is the driver's edge slowed by the wire, so a buffer beside the
# input alone leaves the wire's own input, the buffer's, over the limit
# (eco_8_4_eco_slewbuf_6/A read 2.668 ns against 2.507 ns in release 1.1).
# An SRAM input, whose limit is 0.595 ns, keeps its own buffer beside it as
# well, since a long wire alone can exceed that; so does an input whose net
# a buf_8 or buf_16 drives already.
proc buffer_extracted_violators {prefix} {
  set block [ord::get_db_block]
  set drivers {}
  set loads {}
  foreach name [lsort -unique [concat [extracted_violators 0.95] [near_limit_memory_outputs 60.8e-15]]] {
    set iterm [db_iterm $name]
    if {$iterm eq "NULL"} {
      puts "ECO: no pin $name in the database"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      # An SRAM output over its 64 fF limit gets its buffer beside the pin
      # as well: in the release 1.2 run 27 data outputs drove up to 90 fF of
      # wire to their first buffer, which no round repaired.
      if {[bufferable_driver $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
        dict set drivers [$net getName] $iterm
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [net_driver $net]
      set strong [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}}]
      if {$driver ne "NULL" && !$strong && [bufferable_driver $driver]} {
        dict set drivers [$net getName] $driver
      }
      # Behind a strong driver the wire itself is the cause, so the buffer
      # goes beside the input.
      if {$strong || [[[$iterm getInst] getMaster] isBlock]} {
        dict set loads $name $iterm
      }
    }
  }
  set added [buffer_drivers $prefix $drivers]
  dict for {name load} $loads {
    set net [$load getNet]
    set buffer [add_buffer_at ${prefix}_load_$added $load]
    set inner [odb::dbNet_create $block ${prefix}_load_net_$added]
    $load disconnect
    $load connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    incr added
  }
  return $added
}

# Drivers with a slow edge on the paths that miss setup by the margin. A
# register or a small gate that drives a long net stays there after
# repair_timing, which does not rebuffer a net that carries extracted
# parasitics: in release 1.1, u_decoder/u_ir_parser/octets[240] (a
# sdfrbpq_2) drove 531 fF with a 1.68 ns edge through all three rounds, and
# its path missed by 0.323 ns. A buf_8 beside such a driver takes the load.
# Clock nets, buffers of size 8 and up, and SRAM outputs are left alone.
proc buffer_slow_path_drivers {prefix margin min_slew} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"
          || [get_property $pin slew_max] < $min_slew} {
        continue
      }
      set iterm [db_iterm [get_full_name $pin]]
      if {$iterm eq "NULL" || ![bufferable_driver $iterm]
          || [[[$iterm getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
        continue
      }
      dict set drivers [[$iterm getNet] getName] $iterm
    }
  }
  return [buffer_drivers $prefix $drivers]
}

# LATER CAPTURE OF SRAM READ DATA
# An SRAM's read data leaves the 512x64 macros 6.85 ns after their clock at
# the slow corner, and the memory-test collar registers that capture it hang
# on the test clock gate's tree, whose leaves reach them before the macro's
# clock does (release 1.2: 2.61 ns at g_collar[0] dout_captured[63] against
# 2.88 ns at the macro, -0.076 ns after three rounds, RSZ-0062: no move left
# to the repair). The data path is the macro pin, two repeaters and the
# collar's hold mux, so sizing has nothing to gain there. A register that
# captures such a path within the margin gets a buffer of its own on its
# clock pin, and more in series while the path stays within the margin, as
# long as the paths that the register launches keep the margin plus the
# buffers' delay (5.35 ns at that register on the release 1.2 database).
# Its inputs lose hold by what the clock gains (the scan input of that
# register had 0.186 ns at the fast corner); the hold repair below runs
# after this step. A register on a path that no macro starts is left alone.
proc delay_memory_read_captures {prefix margin max_buffers} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
    set end [get_property $path_end endpoint]
    if {$start eq "NULL" || ![[[$start getInst] getMaster] isBlock]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $end] getInst]
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    dict set registers [$inst getName] [list $inst [get_full_name $end]]
  }
  set added 0
  dict for {name entry} $registers {
    lassign $entry inst endpoint
    set outputs [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "direction == output"]
    for {set count 0} {$count < $max_buffers} {incr count} {
      set slack [get_property [get_pins $endpoint] slack_max]
      set launched [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
      if {$slack >= $margin || $launched < $margin + 0.3} {
        break
      }
      set clock [$inst findITerm CLK]
      set net [$clock getNet]
      lassign [pin_centre $clock] x y
      set buffer [odb::dbInst_create $block $master ${prefix}_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set local [odb::dbNet_create $block ${prefix}_net_$added]
      $local setSigType CLOCK
      $clock disconnect
      $clock connect $local
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $local
      incr added
    }
    puts [format "ECO: %s captures SRAM read data with %.3f ns of setup after %d clock buffers" \
      $endpoint [get_property [get_pins $endpoint] slack_max] $count]
  }
  return $added
}

# REPAIR
set round_name eco_[file rootname [file tail $::env(FLOW_OUTPUT)]]
# Filler and decap cells leave no room for new cells, so they are taken
# out and placed again once the repair is legalized.
set cells_before [cell_snapshot]
set pins_before [pin_snapshot]
remove_fillers

# Antenna diodes for what the detailed wires still break, and for the
# Metal2 that the SRAM pins bring (limit 150 against the deck's 200).
puts "ECO: [add_sram_antenna_diodes ${round_name}_sramdiode 150] antenna diodes on SRAM input nets"
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
}

global_route -start_incremental

# The parasitics are the sign-off's, so the margins cover only what the
# route of the changed nets moves (0.045 ns of hold on the last routed run).
# ECO_MODE=electrical (the last round) runs neither repair_design nor the
# setup repair: each adds nets that it judges without wire, and in release
# 1.1 the last round's own repairs left the slew and capacitance misses
# that the sign-off found. That round only buffers what the extraction
# shows over a limit or slow on a failing path, and repairs hold.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "full"}]
# The repair judges the nets that it adds with no wire (EST-0027), so it
# sized them to their pin loads alone: in release 1.2 the first round's
# fanout buffer fanout48259, a buf_1, drove 385 fF once routed (2.43 ns
# edge) and setup fell from -1.173 to -2.164 ns until the second round
# buffered it. The two smallest buffers are barred from the design and setup
# repair of a round, and so are the delay cells: with only buf_1 and buf_2
# barred (commit 6a91396), the release 1.3 run's first round put two
# sg13g2_dlygate4sd3_1 in series as fanout buffers (fanout48259,
# fanout48258), each driving about 420 fF once routed (2.3 and 2.9 ns), and
# setup fell from -1.173 to -4.913 ns. Hold repair, whose cells drive short
# nets and which needs the delay cells, keeps them all.
set repair_barred {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $repair_barred
if {$eco_mode eq "full"} {
  repair_design
}
puts "ECO: [buffer_extracted_violators ${round_name}_slewbuf] buffers at drivers and inputs over their slew or capacitance limit"
# The first round repairs on the routed block's extraction; later rounds
# keep 0.15 ns, since a round's own estimate of the nets it changed read
# -0.054 ns where the extraction of its result gave -0.221 ns.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
puts "ECO: [delay_memory_read_captures ${round_name}_capclk $setup_margin 3] clock buffers at registers that capture SRAM read data"
# The slow drivers are read before repair_timing, while the failing paths
# are still timed on extracted wires: after it, the nets that it changed
# carry no wire and the paths look repaired (a first try with this step
# after repair_timing found no path left within the margin).
puts "ECO: [buffer_slow_path_drivers ${round_name}_setupbuf $setup_margin 0.5] buffers at drivers with an edge over 0.5 ns on paths within $setup_margin ns of setup"
if {$eco_mode eq "full"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_last_gasp
}
unset_dont_use $repair_barred
# scan_en is left free for hold, so that shift paths are repaired too, and
# the scan inputs get the hold check that shift mode gives them (the same
# zero minimum delay). The closure run missed it on 12 scan_in paths.
# The constraints are read again first, since the clock buffers added above
# move the arrivals that the port budgets are taken from.
read_constraints flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
repair_timing -hold -hold_margin 0.05
set_false_path -hold -from [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_en]

# A buffer that the repair put on a hard pin's net can leave the pin with
# no diode nearby (flow/hard_diodes.tcl).
puts "ECO: hard-pin diodes: [hard_diode_counts [add_hard_diodes ${round_name}_hard_diode 70]]"
legalize_new_cells $cells_before
# Decap goes back into every gap before the fill cells, under its own name,
# so that the fill step places no decap.
puts "Decap cells: [place_decap_cells DECAP_ECO_]"
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set changed [changed_nets $cells_before $pins_before]
puts "ECO: $changed nets changed and routed again"

# ROUTE
# Only the changed nets are routed; every other wire stays. Should the
# router refuse to read back the kept wires (DRT-1010, seen before the
# macros' pins were put on the tracks), every net is routed again from its
# guides, and the summary says so.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_congestion.rpt
set drc_report $reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 -droute_end_iter 15]
set start [clock seconds]
set full_route 0
if {[catch {detailed_route {*}$route_args} message]} {
  puts "ECO: the incremental route stopped: $message"
  set full_route 1
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# ANTENNAS
# Long nets that were routed again can break the ratio anew. Up to two more
# rounds put diodes on them and route those nets alone.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  set cells_before [cell_snapshot]
  set pins_before [pin_snapshot]
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
  global_route -start_incremental
  legalize_new_cells $cells_before
  # remove_fillers took the decap out too (the closure run ended with none).
  puts "Decap cells: [place_decap_cells DECAP_ANT_${round}_]"
  filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  incr changed [changed_nets $cells_before $pins_before]
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_antennas.txt
set minutes [expr {([clock seconds] - $start) / 60.0}]

write_stage

# The slack of the result comes from flow/extract.tcl on the written database.

set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
# The database is written with its violations, so that the final stages
# and the sign-off run show every open item. The sign-off's routing check
# fails on each one.
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain after the ECO, see $drc_report"
}
set report [open $reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_summary.txt w]
puts $report [format "drc_violations %d\nantenna_violations %d\nnets_changed %d\nfull_route %d\nroute_minutes %.1f" \
  $violations [check_antennas] $changed $full_route $minutes]
close $report
