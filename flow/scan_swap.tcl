# ==============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ==============================================================================

source flow/setup.tcl

set out_dir [file dirname $::env(LAYOUT_OUT)]
set db      [ord::get_db]
set block   [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ==============================================================================
# Swap
# ==============================================================================

# SDFHxN has the pins of DFFHQNxN plus SE and SI, and both store into QN, so
# each flop keeps its name, drive and polarity. SI stays open for the chain
# stitching after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name  [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  set out   [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D]   connect $data
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$out ne "NULL"} {
    [$scan_inst findITerm QN] connect $out
  }
  dict incr swapped [$scan_master getName]
}

global_connect

# ==============================================================================
# Check and save
# ==============================================================================

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops without a scan twin are left"
}

set report [open $out_dir/scan_swap.txt w]
puts $report [format "%-24s %8s" master count]
foreach master [lsort [dict keys $swapped]] {
  puts $report [format "%-24s %8d" $master [dict get $swapped $master]]
}
close $report

write_db $::env(LAYOUT_OUT)
