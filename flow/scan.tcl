source flow/common.tcl

# The constraints are left out here, since replacing an instance would drop
# every exception that names it.
load_design pdn

# SCAN FLOP SWAP
# Each plain flop becomes the scan flop of the same edge and drive, with its
# clock, data and output kept and its scan enable on the scan_en port. The
# scan inputs stay open until the chains are stitched after placement. Flops
# with an asynchronous reset have no scan twin in the kit and stay as they are.
set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped [dict create]
set kept [dict create]

foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^(DFF|SDF|DH|DL)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> [$scan_master getName]"
}

global_connect
check_supplies

set summary [open [stage_dir scan]/scan.rpt w]
dict for {swap count} $swapped {
  puts $summary [format "%6d  %s" $count $swap]
}
dict for {master count} $kept {
  puts $summary [format "%6d  %s kept" $count $master]
}
close $summary

save_stage scan
