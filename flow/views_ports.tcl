# ==============================================================================
# views_ports.tcl : port budgets of the routed block at one corner
# ==============================================================================

source flow/views_corner.tcl

read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ==============================================================================
# Budgets
# ==============================================================================

# Each figure counts from the clock edge at the block's own clock pin, as a
# timing model gives it: the latest (setup) and earliest (hold) arrival that
# an input may have, and the latest (late) and earliest (early) time at which
# an output settles. A port that meets registers of both clocks gets a row for
# each. A path under a maximum delay is marked as such, because its bound
# leaves the clock latency out.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set ports [dict create]
foreach object [get_ports *] {
  dict set ports [get_full_name $object] $object
}

set report [open $::env(VIEWS_OUT) w]
puts $report [format "%-24s %-6s %-5s %-9s %10s" port kind edge clock time_ps]

foreach port [lsort -dictionary [dict keys $ports]] {
  set object [dict get $ports $port]
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    continue
  }

  foreach edge {rise fall} {
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -${edge}_from $object -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -${edge}_to $object -path_delay $side -group_path_count 1]
      }

      set worst [dict create]
      foreach end $ends {
        if {$direction eq "input"} {
          set clock [get_name [get_property $end endpoint_clock]]
          set edge_time [expr {[$end target_clk_time] * 1e12}]
          set passing [get_property [lindex [get_property $end points] 0] required]
          if {$side eq "max"} {
            set kind setup
            set time [expr {$edge_time - $passing}]
          } else {
            set kind hold
            set time [expr {$passing - $edge_time}]
          }
        } else {
          # Every register takes the rising edge, which the waveform puts first.
          set clock [get_property $end startpoint_clock]
          set edge_time [expr {[lindex [$clock waveform] 0] * 1e12}]
          set clock [get_name $clock]
          set kind [expr {$side eq "max" ? "late" : "early"}]
          set time [expr {[get_property $end arrival] - $edge_time}]
        }
        if {[$end is_path_delay]} {
          set kind delay
        }
        set key [list $kind $clock]
        if {![dict exists $worst $key] || ($side eq "max" ? $time > [dict get $worst $key]
                                                          : $time < [dict get $worst $key])} {
          dict set worst $key $time
        }
      }

      dict for {key time} $worst {
        lassign $key kind clock
        puts $report [format "%-24s %-6s %-5s %-9s %10.2f" $port $kind $edge $clock $time]
      }
    }
  }
}
close $report
