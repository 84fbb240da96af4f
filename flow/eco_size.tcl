# ----------------------------------------------------------------------------
# eco_size.tcl   Sizing of new cells on the routed wires of the ECO
# ----------------------------------------------------------------------------
#
# eco_size CELLS MARGIN ROUNDS
#
# CELLS is a list of the patch's new cells, the only cells that it sizes.
# Each round takes the worst paths of every end under MARGIN ns of setup
# slack and tries each new cell on them one size up (drive 1 to 2, 2 to 4,
# 4 to 8). A size stays only where the ends' slack, each counted up to
# MARGIN, gains at least a picosecond in all; otherwise the cell goes back.
# Wires stay as they are, so the caller routes the nets of the cells that
# changed again and extracts them anew. Returns the cells that changed.

proc eco_size_up {master} {
  if {![regexp {^(.*)_(\d+)$} $master - base drive]} {
    return ""
  }
  foreach next {2 4 8} {
    if {$next <= $drive} continue
    set lib_cell [sta::find_liberty_cell ${base}_$next]
    if {$lib_cell ne "NULL" && $lib_cell ne ""} {
      return ${base}_$next
    }
  }
  return ""
}

proc eco_size_score {ends margin} {
  set score 0.0
  foreach pin $ends {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > $margin} {
      set slack $margin
    }
    set score [expr {$score + $slack}]
  }
  return $score
}

proc eco_size {cells margin rounds} {
  set is_new {}
  foreach inst $cells {
    dict set is_new [$inst getName] $inst
  }
  set changed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                     -slack_max $margin]
    set ends {}
    set candidates {}
    foreach path_end $path_ends {
      lappend ends [get_property $path_end endpoint]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
        set name [get_full_name $inst]
        if {[dict exists $is_new $name] && [lsearch -exact $candidates $name] < 0} {
          lappend candidates $name
        }
      }
    }
    set kept 0
    set score [eco_size_score $ends $margin]
    foreach name $candidates {
      set inst [dict get $is_new $name]
      set master [[$inst getMaster] getName]
      set bigger [eco_size_up $master]
      if {$bigger eq ""} continue
      replace_cell $name $bigger
      set new_score [eco_size_score $ends $margin]
      if {$new_score > $score + 0.001} {
        set score $new_score
        dict set changed $name 1
        incr kept
      } else {
        replace_cell $name $master
      }
    }
    puts "eco size: round $round, [llength $ends] ends under $margin ns, [llength $candidates] new cells on\
          their paths, $kept sized up, worst slack [format %.3f [sta::worst_slack -max]] ns"
    if {$kept == 0} break
  }
  return [dict keys $changed]
}
