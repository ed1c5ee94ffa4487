# ==============================================================================
# floorplan.tcl : outline, macro slots, blockages and taps
# ==============================================================================

source flow/setup.tcl

set out_dir [file dirname $::env(LAYOUT_OUT)]
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# ==============================================================================
# Outline from the netlist's area
# ==============================================================================

# Scan flops replace every DFFHQNx after this stage, so their extra area is
# counted now from the SDFH cell of the same drive.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu) - $area}]
    incr flop_count
  }
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline was derived at RTL freeze from the target utilisation and
# aspect ratio and is fixed since. The derivation is repeated for the report.
set derived_area   [expr {($cell_area + $scan_area + $macro_area) / $target_utilisation}]
set derived_width  [snap_up [expr {sqrt($derived_area * $aspect_ratio)}] $site_width 0.0]
set derived_height [snap_up [expr {$derived_width / $aspect_ratio}] $row_height 0.0]
set core_width     $frozen_core_width
set core_height    $frozen_core_height

# The margin holds the pins and is a whole number of rows and sites.
set core_margin [expr {8 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
                   -clock  $clock_layer_bottom-$signal_layer_top

set core      [$block getCoreArea]
set core_llx  [expr {double([$core xMin]) / $dbu}]
set core_lly  [expr {double([$core yMin]) / $dbu}]
set core_urx  [expr {double([$core xMax]) / $dbu}]
set core_ury  [expr {double([$core yMax]) / $dbu}]

# ==============================================================================
# Macro column pairs
# ==============================================================================

set ram_master  [$db findMaster $macro_master]
set ram_width   [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height  [expr {double([$ram_master getHeight]) / $dbu}]

# Three pairs W, M and E between the west and east strips. Each pair is two
# macro columns with their pins towards a middle channel, and neighbouring
# pairs stand back to back.
set pair_width    [snap_down [expr {($core_urx - $core_llx - $west_strip_width - $east_strip_width) / 3.0}] $site_width 0.0]
set channel_width [expr {$pair_width - 2 * $ram_width}]
set pair_x [dict create \
  W [expr {$core_llx + $west_strip_width}] \
  M [expr {$core_llx + $west_strip_width + $pair_width}] \
  E [expr {$core_llx + $west_strip_width + 2 * $pair_width}]]

# Tiers stand on whole rows, the north tier flush with the core, and the
# south strip takes what is left.
set tier_pitch [snap_up [expr {$ram_height + $tier_gap}] $row_height 0.0]
set tier_top   [snap_down [expr {$core_ury - $ram_height}] $row_height $core_lly]
set tier_y [dict create \
  0 [expr {$tier_top - 2 * $tier_pitch}] \
  1 [expr {$tier_top - $tier_pitch}] \
  2 $tier_top]
set south_height [expr {[dict get $tier_y 0] - $core_lly}]

if {$channel_width < $min_gap_for_rows || $south_height < $south_strip_height} {
  error "core of [format %.1f $core_width] x [format %.1f $core_height] um leaves a channel of\
         [format %.1f $channel_width] um and a south strip of [format %.1f $south_height] um"
}

# Bank b = 8 h + s holds stream s of half h. Low streams are used by every
# RU, so they take the slots nearest the hub (the middle tier of pair M),
# and the two halves of a stream face one channel in one tier.
set stream_slots {{M 0} {M 2} {W 1} {E 1} {W 0} {E 0} {W 2} {E 2}}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "no bank index in macro name [$inst getName]"
  }
  set stream [expr {$bank % 8}]
  set half   [expr {$bank / 8}]
  lassign [lindex $stream_slots $stream] pair tier
  set y [dict get $tier_y $tier]

  # The pins lie on the x = 0 edge in R0, so the west column is mirrored.
  if {$half == 0} {
    set x      [dict get $pair_x $pair]
    set orient MY
  } else {
    set x      [expr {[dict get $pair_x $pair] + $pair_width - $ram_width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend macros $inst
}

if {[llength $macros] != 16} {
  error "found [llength $macros] instances of $macro_master, expected 16"
}

# ==============================================================================
# Monitor keep-out
# ==============================================================================

set keepout_llx [expr {$core_urx - $keepout_size}]
set keepout_lly [expr {$core_ury - $keepout_size}]

odb::dbBlockage_create $block \
  [ord::microns_to_dbu $keepout_llx] [ord::microns_to_dbu $keepout_lly] \
  [ord::microns_to_dbu $core_urx]    [ord::microns_to_dbu $core_ury]

# Routing is barred up to the die edge, so no wire of M1 to M4 passes
# between the keep-out and the boundary.
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [ord::microns_to_dbu $keepout_llx] [ord::microns_to_dbu $keepout_lly] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# Rows are cut short of the keep-out, so that no rail enters it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [ord::microns_to_dbu $keepout_lly] || [$box xMax] <= [ord::microns_to_dbu $keepout_llx]} {
    continue
  }
  set sites  [expr {([ord::microns_to_dbu $keepout_llx] - [$box xMin]) / [$site getWidth]}]
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites [$site getWidth]
  }
}

# ==============================================================================
# Narrow gaps beside macros
# ==============================================================================

# A gap under 14 um between a macro and another macro or the core edge holds
# rows too short for a tap, so it is blocked.
set obstacles [list]
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set min_gap [ord::microns_to_dbu $min_gap_for_rows]
set edges   [list [ord::microns_to_dbu $core_llx] [ord::microns_to_dbu $core_lly] \
                  [ord::microns_to_dbu $core_urx] [ord::microns_to_dbu $core_ury]]
set gap_boxes [dict create]
foreach macro $obstacles {
  lassign $macro llx lly urx ury
  lassign $edges west south east north
  foreach other $obstacles {
    lassign $other other_llx other_lly other_urx other_ury
    if {$other_lly < $ury && $other_ury > $lly} {
      if {$other_urx <= $llx} { set west  [expr {max($west,  $other_urx)}] }
      if {$other_llx >= $urx} { set east  [expr {min($east,  $other_llx)}] }
    }
    if {$other_llx < $urx && $other_urx > $llx} {
      if {$other_ury <= $lly} { set south [expr {max($south, $other_ury)}] }
      if {$other_lly >= $ury} { set north [expr {min($north, $other_lly)}] }
    }
  }
  set gaps [list \
    [list $west $lly $llx $ury] [list $urx $lly $east $ury] \
    [list $llx $south $urx $lly] [list $llx $ury $urx $north]]
  foreach gap $gaps {
    lassign $gap gap_llx gap_lly gap_urx gap_ury
    set size [expr {min($gap_urx - $gap_llx, $gap_ury - $gap_lly)}]
    if {$size > 0 && $size < $min_gap} {
      dict set gap_boxes $gap 1
    }
  }
}

foreach gap [dict keys $gap_boxes] {
  odb::dbBlockage_create $block {*}$gap
}
set gap_count [dict size $gap_boxes]

# ==============================================================================
# Rows and taps
# ==============================================================================

tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_gap_for_rows

# ==============================================================================
# Pins and power grid
# ==============================================================================

source flow/pins.tcl
source flow/pdn.tcl

# ==============================================================================
# Results
# ==============================================================================

set report [open $out_dir/floorplan.txt w]
puts $report [format "%-24s %12s" item value]
puts $report [format "%-24s %12.1f" cell_area_um2       $cell_area]
puts $report [format "%-24s %12.1f" scan_area_um2       $scan_area]
puts $report [format "%-24s %12d"   flops               $flop_count]
puts $report [format "%-24s %12.1f" macro_area_um2      $macro_area]
puts $report [format "%-24s %12.3f" core_width_um       $core_width]
puts $report [format "%-24s %12.3f" core_height_um      $core_height]
puts $report [format "%-24s %12.3f" derived_width_um    $derived_width]
puts $report [format "%-24s %12.3f" derived_height_um   $derived_height]
puts $report [format "%-24s %12.1f" utilisation_pct     [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %12.3f" pair_width_um       $pair_width]
puts $report [format "%-24s %12.3f" channel_width_um    $channel_width]
puts $report [format "%-24s %12.3f" south_strip_um      $south_height]
puts $report [format "%-24s %12.3f" east_strip_um       [expr {$core_urx - [dict get $pair_x E] - $pair_width}]]
puts $report [format "%-24s %12d"   narrow_gaps_blocked $gap_count]
set macro_lines {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_lines [format "%-28s %8.3f %8.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
puts $report [join [lsort -dictionary $macro_lines] \n]
close $report

write_db $::env(LAYOUT_OUT)
