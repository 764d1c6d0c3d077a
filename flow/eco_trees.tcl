# FANOUT TREES FROM BUFFER CHAINS
# The setup repair of the ECO rounds rebuffers the most critical loads of a
# wide net behind one more buffer each time, and a load select can end up
# behind a chain of buffers. In release 1.5 the AXI read buffer's
# first-entry select (about 73 mux selects) reached its loads through ten
# buffers in series, 1.41 ns of the 3.7 ns that m_axi_rvalid's budget
# leaves. Here such a chain is taken out with the whole buffer tree of its
# net, and the net gets a tree of its own: the loads in groups of at most
# eight (the kit's fanout limit), split in halves along the longer side of
# their spread, a buffer at each group's centre, and again over the
# buffers until eight loads or fewer are left, which a buf_16 beside the
# driver takes.
# Used by flow/eco_skew.tcl, which sources flow/eco.tcl's procs first.

# A buffer of the kit's sg13g2_buf_* family, not a delay cell.
proc tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The nets at whose driver a run of at least min_run buffers starts on the
# worst setup path to each endpoint. Ports and sequential cells end a run.
proc chain_roots {endpoints min_run} {
  set roots {}
  foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
    set pins [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
    set run 0
    set root ""
    foreach pin $pins {
      set iterm [db_iterm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      if {[tree_buffer [$iterm getInst]]} {
        incr run
        continue
      }
      if {$run >= $min_run && $root ne ""} {
        dict set roots $root 1
      }
      set run 0
      set root [[$iterm getNet] getName]
    }
    if {$run >= $min_run && $root ne ""} {
      dict set roots $root 1
    }
  }
  return [dict keys $roots]
}

# Every buffer below the net, and the loads that they reach. A buffer whose
# output drives a port, or that is dont_touch, counts as a load.
proc buffer_tree {net} {
  set buffers {}
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[tree_buffer $inst] && ![$inst isDoNotTouch] && $output ne "NULL" && [$output getNet] ne "NULL"
          && [llength [[$output getNet] getBTerms]] == 0 && ![[$output getNet] isDoNotTouch]} {
        lappend buffers $inst
        lappend queue [$output getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $buffers $leaves]
}

# Items are {iterm x y}; groups of at most limit, split along the longer
# side, with as many groups as the count needs.
proc split_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_groups [lrange $sorted $first end] $limit]]
}

# The net's buffer tree is taken out and built again. Returns the counts of
# removed and added buffers.
proc rebuild_fanout_tree {net prefix limit} {
  set block [ord::get_db_block]
  lassign [buffer_tree $net] buffers leaves
  foreach iterm $leaves {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set loads [lmap iterm $leaves {list $iterm {*}[pin_centre $iterm]}]
  set added 0
  while {[llength $loads] > $limit} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set next {}
    foreach group [split_groups $loads $limit] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master ${prefix}_$added]
      if {$buffer eq "NULL"} {
        error "ECO: cannot create buffer ${prefix}_$added"
      }
      $buffer setLocation [expr {max(0, $x - [$master getWidth] / 2)}] $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${prefix}_net_$added]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      lappend next [list [$buffer findITerm A] $x $y]
      incr added
    }
    set loads $next
  }

  # Root buffer beside the driver, so that the driving gate sees one short
  # wire. Without it an o21ai_1 drove the wires to the first level's
  # buffers at 0.187 pF (2.77 ns edge).
  set driver [net_driver $net]
  if {$added > 0 && $driver ne "NULL" && ![tree_buffer [$driver getInst]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set buffer [odb::dbInst_create $block $master ${prefix}_root]
    lassign [pin_centre $driver] x y
    $buffer setLocation [expr {max(0, $x - [$master getWidth] / 2)}] $y
    $buffer setPlacementStatus PLACED
    set stem [odb::dbNet_create $block ${prefix}_net_root]
    $driver disconnect
    $driver connect $stem
    [$buffer findITerm A] connect $stem
    [$buffer findITerm X] connect $net
    incr added
  }
  return [list [llength $buffers] $added [llength $leaves]]
}
