# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ==============================================================================

set block [ord::get_db_block]

# ==============================================================================
# Helpers
# ==============================================================================

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock gates, buffers and the inverter pairs of timing-driven placement pass
# a clock or an enable on. The trace fails on any other driver, and on an odd
# count of inverters, which would change the edge or the level.
proc source_port {net} {
  set start    [$net getName]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {$inverted} {
        error "$start reaches $driver through an odd count of inverters"
      }
      return $driver
    }
    if {$kind ne "pin"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "trace of $start stops at $master [$inst getName]"
    }
  }
  return ""
}

set port_of_net [dict create]
proc net_port {net} {
  global port_of_net
  set key [$net getName]
  if {![dict exists $port_of_net $key]} {
    dict set port_of_net $key [source_port $net]
  }
  return [dict get $port_of_net $key]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Recursive bisection across the longer side of the group's extent. Every leaf
# receives exactly its target in flops. The synchronizer pair, two flops kept
# as one unit, is counted against the leaf on whose side it lies.
proc split_region {units targets pair} {
  if {[llength $targets] == 1} {
    return [list [list $units [expr {$pair ne ""}]]]
  }

  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $units]

  set half         [expr {[llength $targets] / 2}]
  set low_targets  [lrange $targets 0 [expr {$half - 1}]]
  set high_targets [lrange $targets $half end]
  set low_size     [tcl::mathop::+ {*}$low_targets]
  set low_pair     ""
  set high_pair    ""
  if {$pair ne ""} {
    set cut [lindex $sorted [expr {$low_size - 3}] $axis]
    if {[lindex $pair $axis] <= $cut} {
      set low_pair $pair
      incr low_size -2
    } else {
      set high_pair $pair
    }
  }

  return [concat \
    [split_region [lrange $sorted 0 [expr {$low_size - 1}]] $low_targets  $low_pair] \
    [split_region [lrange $sorted $low_size end]            $high_targets $high_pair]]
}

# Upright strips, walked up and down in turn. An even strip count brings the
# chain back to the bottom of its region, next to the scan ports.
proc serpentine {units} {
  set count  [llength $units]
  set strips [expr {max(2, 2 * round(sqrt($count) / 4.0))}]
  set sorted [lsort -integer -index 0 $units]
  set order  {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set column [lsort -integer -index 1 [lrange $sorted $first $last]]
    if {$strip % 2} {
      set column [lreverse $column]
    }
    lappend order {*}$column
  }
  return $order
}

# ==============================================================================
# Scan flops by clock domain
# ==============================================================================

set chain_domains {
  core_clk 14
  cfg_clk  2
}

set domain_flops [dict create]
foreach domain [dict keys $chain_domains] {
  dict set domain_flops $domain {}
}

# Timing-driven global placement may already have buffered scan_en, so each
# enable is traced back to the port like a clock.
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG|SDFH)} $master]} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [net_port $enable] ne "scan_en"} {
    error "[$inst getName] has its SE off scan_en"
  }
  if {[string match ICG* $master]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan flop [$inst getName] is stitched already"
  }

  set domain [net_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chains"
  }
  dict lappend domain_flops $domain $inst
  incr flop_count
}

# ==============================================================================
# Reset synchronizers
# ==============================================================================

# The first stage may end no chain, because its output must reach the second
# stage and nothing else. Both stages travel as one unit in that order.
set domain_pair [dict create]
foreach first [$block getInsts] {
  if {![regexp {^(.*[./])first_stage\M} [$first getName] -> prefix]} {
    continue
  }
  set second ""
  foreach inst [$block getInsts] {
    if {[string match "${prefix}second_stage*" [$inst getName]]} {
      set second $inst
    }
  }
  if {$second eq ""} {
    error "synchronizer [$first getName] has no second stage"
  }

  set domain [net_port [[$first findITerm CLK] getNet]]
  if {[dict exists $domain_pair $domain]} {
    error "more than one synchronizer on $domain"
  }
  dict set domain_pair $domain [list {*}[centre $first] $first $second]
}

# ==============================================================================
# Regions and order
# ==============================================================================

set chains {}
dict for {domain count} $chain_domains {
  set flops [dict get $domain_flops $domain]
  set total [llength $flops]
  set pair  [expr {[dict exists $domain_pair $domain] ? [dict get $domain_pair $domain] : ""}]

  set targets {}
  for {set index 0} {$index < $count} {incr index} {
    lappend targets [expr {$total / $count + ($index < $total % $count)}]
  }

  set units {}
  foreach inst $flops {
    if {$pair ne "" && $inst in [lrange $pair 2 3]} {
      continue
    }
    lappend units [list {*}[centre $inst] $inst]
  }

  foreach leaf [split_region $units $targets $pair] {
    lassign $leaf leaf_units has_pair
    if {$has_pair} {
      lappend leaf_units $pair
    }
    set order [serpentine $leaf_units]

    # A pair that falls last trades places with the unit before it.
    if {$has_pair && [lindex $order end] eq $pair} {
      set order [linsert [lrange $order 0 end-1] end-1 $pair]
    }

    set members {}
    foreach unit $order {
      lappend members {*}[lrange $unit 2 end]
    }
    lappend chains [list $domain $members]
  }
}

# ==============================================================================
# Scan outputs off their ties
# ==============================================================================

# Synthesis drives each bit of the RTL's constant scan_out from a tie through
# a buffer. Every tie, buffer and net left with no other load is removed.
for {set index 0} {$index < [llength $chains]} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  $bterm disconnect

  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set iterms [$net getITerms]
    odb::dbNet_destroy $net
    if {[llength $iterms] == 0} {
      break
    }
    set driver [lindex $iterms 0]
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$driver getIoType] ne "OUTPUT"} {
      error "scan_out\[$index\] has no driver"
    }
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan_out\[$index\] is driven by $master [$inst getName], not a tie"
    }
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
}

# ==============================================================================
# Stitching
# ==============================================================================

# SDFH stores into QN only, so each flop passes on the complement of its bit
# and every chain inverts once a stage.
set index 0
foreach chain $chains {
  lassign $chain domain members

  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }

  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $net
    }
    incr position
  }
  [$block findBTerm "scan_out\[$index\]"] connect $net
  incr index
}

# ==============================================================================
# Report
# ==============================================================================

set stitched 0
set report [open [file dirname $::env(LAYOUT_OUT)]/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-52s %s" chain domain length first last]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set first [string map {\\ ""} [[lindex $members 0] getName]]
  set last  [string map {\\ ""} [[lindex $members end] getName]]
  puts $report [format "%-6d %-9s %7d  %-52s %s" $index $domain [llength $members] $first $last]
  incr stitched [llength $members]
  incr index
}
close $report

if {$stitched != $flop_count} {
  error "$stitched of $flop_count scan flops are on a chain"
}
