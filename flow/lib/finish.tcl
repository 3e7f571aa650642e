# =============================================================================
# finish.tcl: fill, GDS merge and extracted timing
# =============================================================================

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them. Each threshold flavor has its own, because
# a gap beside an SLVT cell takes an SLVT filler.
proc place_fillers {} {
  set fillers {}
  foreach flavor {R L SL} {
    lappend fillers FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  global_connect
}

# Streams STEM.def with the kit's cells into STEM.gds. The merge reads the
# LEF files from its technology file, whose paths count from the DEF's
# folder, so a copy with full paths is written beside the DEF. The fake RAMs
# have no layout and stay empty cells: black boxes with their LEF pins.
proc write_merged_gds {stem} {
  global platform lef_dir macros top
  set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend lef_files $lef_dir/$macro.lef
  }

  set handle [open $platform/KLayout/asap7.lyt]
  set technology [read $handle]
  close $handle
  regsub {<lef-files>[^<]*</lef-files>} $technology \
    [join [lmap file $lef_files {string cat <lef-files> $file </lef-files>}] ""] technology
  regsub {<layer-properties_file>[^<]*</layer-properties_file>} $technology \
    "<layer-properties_file>$platform/KLayout/asap7.lyp</layer-properties_file>" technology
  set handle [open $stem.lyt w]
  puts -nonewline $handle $technology
  close $handle

  set cell_gds [lmap flavor {R L SL} {string cat $platform/gds/asap7sc7p5t_28_ $flavor _220121a.gds}]
  exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz \
    -rd design_name=$top \
    -rd in_def=$stem.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$stem.gds \
    -rd tech_file=$stem.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}

# Extracts the routed design into STEM.spef and reads it for timing. The kit
# has one set of extraction rules. Each corner reads the file on its own,
# since one read for both left fast-corner hold a few ps off.
proc read_extracted {stem} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stem.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $stem.spef
  }
}

# Reports timing at SS and FF on extracted wires into STEM.timing.rpt.
proc report_extracted_timing {stem} {
  read_extracted $stem
  set report $stem.timing.rpt
  report_tns -digits 1 > $report
  report_wns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  foreach corner {ss ff} {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -group_path_count 1 -format summary >> $report
    }
  }
  report_clock_latency >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 10 -corner ss -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 10 -corner ff -format full_clock_expanded >> $report
}

# -----------------------------------------------------------------------------
# Changes on a routed design
# -----------------------------------------------------------------------------

# The master of every cell, to tell later which ones were added or resized.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the cells added or resized since the snapshot, with all others
# held where they stand, and routes their nets again. Must follow
# global_route -start_incremental and the edits. Returns the changed cells.
proc route_changes {masters drc_report} {
  set changed {}
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[llength $changed] cells new or resized, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  return $changed
}
