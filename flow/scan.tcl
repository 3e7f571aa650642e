# =============================================================================
# scan.tcl: scan replacement, chain stitching and enable tree
# =============================================================================

# Flops whose instance path passes through a reset synchronizer stay plain.
set sync_pattern {(^|[./])[A-Za-z0-9_]*reset_sync[A-Za-z0-9_]*[./]}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Replacement
# -----------------------------------------------------------------------------

# Each DFFHQNx<n> becomes SDFHx<n> of the same flavor. Both have QN only, so
# the function is kept. The instance is made anew under its own name because
# the masters differ in pin count.
proc scan_replace {enable_port} {
  global sync_pattern
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [$block findNet $enable_port]
  set count  0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $sync_pattern $name]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location  [$inst getLocation]
    set status    [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr count
  }
  return $count
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Takes a driver off its net, and removes its cell and the cells before it
# once they drive nothing (the tie cells and buffers that hold a scan output
# low in the netlist).
proc remove_driver {iterm} {
  set inst [$iterm getInst]
  $iterm disconnect
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {[$other isOutputSignal] && $net ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {[$other isInputSignal] && $net ne "NULL"} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [llength [lmap other [$net getITerms] {
      if {[$other isInputSignal]} {set other} else {continue}
    }]]
    if {$loads > 0} {
      continue
    }
    foreach other [$net getITerms] {
      remove_driver $other
    }
    odb::dbNet_destroy $net
  }
}

proc free_output_port {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_driver $iterm
    }
  }
}

# Orders {inst x y} entries as a snake: bands of the given height in y, each
# crossed in x, the direction turning from band to band.
proc snake_order {entries band upward} {
  set along_y [expr {$upward ? "-increasing" : "-decreasing"}]
  set order {}
  set row {}
  set row_band {}
  set along_x -increasing
  foreach entry [lsort -integer -index 2 $along_y $entries] {
    set this_band [expr {[lindex $entry 2] / $band}]
    if {$row ne {} && $this_band != $row_band} {
      lappend order {*}[lsort -integer -index 1 $along_x $row]
      set row {}
      set along_x [expr {$along_x eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    set row_band $this_band
    lappend row $entry
  }
  lappend order {*}[lsort -integer -index 1 $along_x $row]
  return $order
}

# Chains follow equal-count vertical strips of the placed flops, up the west
# half of a strip and down its east half, so both ends lie low in the strip.
# The chain of the westmost strip takes the westmost pair of scan ports.
proc stitch_chains {count in_port out_port buffer_master} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[inst_center $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total < $count} {
    error "stitch_chains: $total scan flops for $count chains"
  }

  set pairs {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "${in_port}\[$chain\]"]
    lappend pairs [list $chain {*}[bterm_center $bterm]]
  }
  set pairs [lsort -integer -index 1 $pairs]

  # bands of about ten rows
  set band [dbu 3.0]
  set buffer [$db findMaster $buffer_master]
  set lengths {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set west [snake_order [lrange $members 0 [expr {$half - 1}]] $band 1]
    set east [snake_order [lrange $members $half end] $band 0]
    set order [concat $west $east]

    set chain [lindex $pairs $strip 0]
    set in_net  [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    set out_net [[$block findBTerm "${out_port}\[$chain\]"] getNet]

    set previous $in_net
    set step 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$step"]
        $qn connect $previous
      }
      incr step
    }

    # The last flop's output also serves logic, so a buffer drives the port.
    free_output_port $out_net
    set tail [lindex $order end 0]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[$tail getLocation]
    $driver setPlacementStatus PLACED

    lappend lengths [llength $order]
  }
  return $lengths
}

# -----------------------------------------------------------------------------
# Enable tree
# -----------------------------------------------------------------------------

# Halves a list of {item x y} along its wider spread until no group is
# larger than the fanout.
proc split_by_location {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_by_location [lrange $sorted $half end] $fanout]]
}

# Builds a placed buffer tree on a net that the repair leaves alone, such as
# one held constant by case analysis in the functional mode.
proc buffer_tree {net_name buffer_master fanout} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set buffer [$db findMaster $buffer_master]
  set root   [$block findNet $net_name]

  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }

  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next {}
    set group_index 0
    foreach group [split_by_location $loads $fanout] {
      set name "${net_name}_tree_${level}_$group_index"
      set inst [odb::dbInst_create $block $buffer $name]
      set net  [odb::dbNet_create $block $name]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
      incr group_index
      incr buffers
    }
    set loads $next
    incr level
  }
  return $buffers
}
