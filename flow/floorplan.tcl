source flow/common.tcl

# NETLIST
set netlist $::env(FLOW_INPUT)
set handle [open $netlist]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_1P_\w+} [read $handle]]]
close $handle

read_kit $srams
read_verilog $netlist
link_design aswan_rohcd
read_constraints flow/constraints/func.sdc
check_constraints
set_layer_parasitics

# SYNTHESIS CLEANUP
# ABC's buffers are removed here; placement repair buffers what needs it.
remove_buffers
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# CELL AREA BY UNIT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set units {}
set area_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [string map {\\ {}} [$inst getName]]
  set unit [regsub {\[[0-9]+\]} [lindex [split $name /] 0] {}]
  if {$unit eq $name} {
    set unit top
  }
  dict incr units $unit
  if {![dict exists $area_of $unit]} {
    dict set area_of $unit 0.0
  }
  dict set area_of $unit [expr {[dict get $area_of $unit] + $area}]
}

set report [open $::env(FLOW_BUILD)/reports/cells_by_unit.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-20s %8d %12.0f" $unit [dict get $units $unit] [dict get $area_of $unit]]
}
puts $report [format "%-20s %8d %12.0f" total [tcl::mathop::+ {*}[dict values $units]] $cell_area]
puts $report [format "%-20s %8d %12.0f" macros [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]] $macro_area]
close $report

# OUTLINE
# The outline is frozen with the RTL: a 3:2 die sized for 53% starting
# utilization of the frozen netlist and its eleven macros, with a margin of
# eight rows at the north and south edges for the Metal5 feed bars and the
# keep-out square in the southwest corner. A synthesis setting can then move
# utilization but never the die.
set row_height 3.78
set margin [expr {8 * $row_height}]
set die_width 2744.16
set die_height 1829.52
set keep_out 366.66
set utilization 0.53
set core_top [expr {$die_height - $margin}]
set free [expr {$die_width * ($core_top - $margin) - $keep_out * ($keep_out - $margin)}]
set start_utilization [expr {($cell_area + $macro_area) / $free}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

puts [format "Outline %.2f x %.2f um, keep-out %.2f um, cells %.0f um2, macros %.0f um2, starting utilization %.2f%%" \
  $die_width $die_height $keep_out $cell_area $macro_area [expr {100 * $start_utilization}]]

# Keep the sizing inputs in the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_keep_out $keep_out
odb::dbDoubleProperty_create $block floorplan_utilization $utilization
odb::dbDoubleProperty_create $block floorplan_start_utilization $start_utilization

# KEEP-OUT
# The chip's process monitor and probe pads sit here: no cells, rows or pins,
# and no wires on Metal1 to Metal5.
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

odb::dbBlockage_create $block 0 0 [um $keep_out] [um $keep_out]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 [um $keep_out] [um $keep_out]
}

# MACROS
# The context data and pending-packet macros form two 2 x 2 groups flush with
# the east edge: top row R0 and bottom row MX, so that every pin faces a
# channel between the rows, and 180 um between the columns as the way down
# to the middle band. Both groups share their columns.
# The channel is 160 um, not the planned 100 um. At 100 um the channel of the
# context group overflowed at global route, because about 435 nets leave its
# east half through its west end and the rest cross the lower macros.
set halo 20.0
set channel 160.0
set column_gap 180.0

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Every SRAM pin is a 0.26 um Metal2 square on the macro's bottom edge. The
# macro is lowered until the pins' centres lie on a horizontal routing track,
# because the detailed router cannot read back its own wires that end on an
# off-track pin (DRT-1010 in the routed ECO).
proc place_at {inst x y orient} {
  set track 0.42
  set pin_centre 0.13
  if {$orient eq "MX"} {
    lassign [size_of $inst] width height
    set pin_centre [expr {$height - 0.13}]
  }
  set y [expr {floor(($y + $pin_centre) / $track + 1e-6) * $track - $pin_centre}]
  set y [expr {round($y * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_group {insts bottom} {
  global die_width channel column_gap
  lassign [size_of [lindex $insts 0]] width height
  set east_x [expr {$die_width - $width}]
  set west_x [expr {$east_x - $column_gap - $width}]
  set top_y [expr {$bottom + $height + $channel}]
  lassign $insts west_top east_top west_bottom east_bottom
  place_at $west_top $west_x $top_y R0
  place_at $east_top $east_x $top_y R0
  place_at $west_bottom $west_x $bottom MX
  place_at $east_bottom $east_x $bottom MX
  return [list $west_x [expr {$top_y + $height}]]
}

# Context data, north-east, flush with the north edge.
set context_data [macros_matching {g_context_data\[[0-3]\]}]
lassign [size_of [lindex $context_data 0]] data_width data_height
set context_bottom [expr {$core_top - 2 * $data_height - $channel}]
lassign [place_group $context_data $context_bottom] group_west_x

# Tags, north-west beside the context group, pins facing the lookup logic.
set tag [macros_matching {u_tag_sram}]
lassign [size_of $tag] tag_width tag_height
set tag_x [expr {$group_west_x - 2 * $halo - $tag_width}]
place_at $tag $tag_x [expr {$core_top - $tag_height}] R0

# Pending packets, south. The group is raised until its channel clears the
# keep-out by a halo, so that the channel faces the ingress on the west
# (130 um above the core at the planned size).
set packet_bottom [expr {$keep_out + $halo - $data_height}]
lassign [place_group [macros_matching {g_packet_data\[[5-8]\]}] $packet_bottom] packet_west_x packet_top

# Descriptors above the packet group and the feedback queue at the east
# edge, both with their pins up toward the middle band.
set descriptor [macros_matching {u_desc_sram}]
place_at $descriptor $packet_west_x [expr {$packet_top + 2 * $halo}] MX

set feedback [macros_matching {u_feedback_sram}]
lassign [size_of $feedback] feedback_width feedback_height
set feedback_top [expr {$packet_top + 2 * $halo + $feedback_height}]
place_at $feedback [expr {$die_width - $feedback_width}] [expr {$packet_top + 2 * $halo}] MX

set placed [llength [concat $context_data $tag [macros_matching {g_packet_data}] $descriptor $feedback]]
if {$placed != [llength $srams] && $placed != [llength [macros_matching .]]} {
  error "placed $placed macros of [llength [macros_matching .]]"
}

check_macros

# ROWS
# Rows are cut under every macro with its halo, and the rows beside the
# keep-out start at its east edge. So does the row on top of it, whose lower
# rail would lie half inside the keep-out.
cut_rows -halo_width_x $halo -halo_width_y $halo

set keep_out_dbu [um $keep_out]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keep_out_dbu || [$box xMin] >= $keep_out_dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {(($keep_out_dbu + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
  }
}

# PINS
place_ports

write_stage
