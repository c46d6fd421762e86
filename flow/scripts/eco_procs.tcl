# =============================================================================
# eco_procs.tcl - Procedures shared by the routed-database ECO stages
# =============================================================================

# -----------------------------------------------------------------------------
# Drive strengths
# -----------------------------------------------------------------------------

# Sizes of a cell's function, by the library's naming, as {size name} pairs
# in rising order
proc drive_sizes { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> stem strength] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${stem}*] {
    set name [get_name $cell]
    if { [regexp "^${stem}(\[0-9\]+)\$" $name -> size] } {
      lappend sizes [list $size $name]
    }
  }
  return [lsort -unique -integer -index 0 $sizes]
}

proc next_size { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> stem strength] } {
    return ""
  }
  foreach pair [drive_sizes $master] {
    lassign $pair size name
    if { $size > $strength } {
      return $name
    }
  }
  return ""
}

# Smaller sizes of the same function, largest first
proc smaller_sizes { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> stem strength] } {
    return {}
  }
  set smaller {}
  foreach pair [drive_sizes $master] {
    lassign $pair size name
    if { $size < $strength } {
      set smaller [linsert $smaller 0 $name]
    }
  }
  return $smaller
}

# -----------------------------------------------------------------------------
# Wire shapes
# -----------------------------------------------------------------------------

# Every shape of a net's wire as {layer x0 y0 x1 y1}, a via by its bottom
# layer
proc wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $shapes
  }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $pshape] } {
      set shape [$pshape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc li1_boxes { net } {
  set boxes {}
  foreach shape [wire_shapes $net] {
    if { [lindex $shape 0] eq "li1" } {
      lappend boxes [lrange $shape 1 end]
    }
  }
  return $boxes
}

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

proc touch { net } {
  global touched_nets
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set touched_nets [$net getName] 1
  }
}

# The cells' pins are on li1, so any li1 wire or contact of another net
# within spacing of a cell's outline shorts or crowds it. Such nets lose
# their wires with the touched ones. Only nets on cells within 20 um are
# searched, since li1 wires stay near their own pins.
set cleared_under [dict create]
proc clear_under { insts } {
  global block dbu
  set reach  [expr {20 * $dbu}]
  set spacing [expr {round(0.17 * $dbu)}]
  set buckets [dict create]
  foreach other [$block getInsts] {
    lassign [$other getLocation] x y
    dict lappend buckets "[expr {$x / $reach}] [expr {$y / $reach}]" $other
  }
  set own [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        dict set own [[$iterm getNet] getName] 1
      }
    }
  }
  set shapes  [dict create]
  set cleared [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $spacing}]
    set y0 [expr {[$box yMin] - $spacing}]
    set x1 [expr {[$box xMax] + $spacing}]
    set y1 [expr {[$box yMax] + $spacing}]
    lassign [$inst getLocation] x y
    set column [expr {$x / $reach}]
    set row    [expr {$y / $reach}]
    for { set i -1 } { $i <= 1 } { incr i } {
      for { set j -1 } { $j <= 1 } { incr j } {
        set key "[expr {$column + $i}] [expr {$row + $j}]"
        if { ![dict exists $buckets $key] } {
          continue
        }
        foreach other [dict get $buckets $key] {
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if { $net eq "NULL" || [$net isSpecial] } {
              continue
            }
            set name [$net getName]
            if { [dict exists $own $name] || [dict exists $cleared $name] } {
              continue
            }
            if { ![dict exists $shapes $name] } {
              dict set shapes $name [li1_boxes $net]
            }
            foreach shape [dict get $shapes $name] {
              lassign $shape sx0 sy0 sx1 sy1
              if { $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 } {
                dict set cleared $name [$inst getName]
                break
              }
            }
          }
        }
      }
    }
  }
  global report cleared_under
  dict for {name cell} $cleared {
    touch [$block findNet $name]
    puts $report "clear $name under $cell"
    dict set cleared_under [string map {\\ {}} $name] $cell
  }
  return [dict size $cleared]
}

# -----------------------------------------------------------------------------
# Routing and limits
# -----------------------------------------------------------------------------

# Routes the touched nets again, globally and in detail, with the router's
# options given
proc route_touched { label reports args } {
  global block touched_nets rerouted report
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    if { ![dict exists $rerouted $name] } {
      puts $report "route $name"
    }
    dict set rerouted $name 1
  }
  set touched_nets [dict create]
  set congestion $reports/congestion_$label.rpt
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set edges  0
  set tracks 0
  set channel [open $congestion]
  while { [gets $channel line] >= 0 } {
    if { [regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] } {
      incr edges
      incr tracks [expr {$usage - $capacity}]
    }
  }
  close $channel
  puts "eco: global route $label, $edges gcell edges over the adjusted capacity by $tracks tracks"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$args
  puts "eco: detailed route $label, [route_violations $reports/route_drc.rpt] violations"
}

# Pins and ports over their slew or load limit in either mode. A report
# line that names neither is counted, for the caller to fail on.
set unresolved_violators 0
proc limit_violators { } {
  set pins {}
  foreach mode {func shift} {
    set_mode $mode
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { ![string match "*(VIOLATED)" $line] } {
        continue
      }
      set pin [get_pins -quiet [lindex $line 0]]
      if { $pin eq "" } {
        set pin [get_ports -quiet [lindex $line 0]]
      }
      if { $pin eq "" } {
        puts "eco: no pin or port for the report line: $line"
        incr ::unresolved_violators
        continue
      }
      lappend pins $pin
    }
  }
  set_mode func
  return $pins
}
