# =============================================================================
# route_check.tcl - Violations and open pins after a routing step
# =============================================================================

source [file join [file dirname [info script]] eco_procs.tcl]

# Violations that the router's report lists. A missing report counts as a
# failure, since the router writes one on every run.
proc route_violations { report_file } {
  if { ![file exists $report_file] } {
    error "route_check: no router report $report_file"
  }
  set count 0
  set channel [open $report_file]
  while { [gets $channel line] >= 0 } {
    if { [string match "*violation type*" $line] } {
      incr count
    }
  }
  close $channel
  return $count
}

# A pin is taken as reached when a wire shape of its net overlaps it
proc open_pins { nets } {
  set open {}
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      if { [string match "CORE_*" [[[$iterm getInst] getMaster] getType]] &&
           [[[$iterm getInst] getMaster] getType] ne "CORE" } {
        continue
      }
      lappend pins $iterm
    }
    if { [llength $pins] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      lappend open "[$net getName] (no wire)"
      continue
    }
    set boxes {}
    foreach shape [wire_shapes $net] {
      lappend boxes [lrange $shape 1 end]
    }
    foreach iterm $pins {
      set pin [$iterm getBBox]
      set reached 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin] } {
          set reached 1
          break
        }
      }
      if { !$reached } {
        lappend open "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

# Run alone on a report: tclsh route_check.tcl REPORT
if { [info exists argv0] && [file tail $argv0] eq "route_check.tcl" } {
  set count [route_violations [lindex $argv 0]]
  puts "route_check: $count violations in [lindex $argv 0]"
  exit [expr {$count > 0}]
}
