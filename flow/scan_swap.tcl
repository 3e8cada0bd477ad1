# Scan flops in place of plain flops, and scan_en to every clock gate

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Flops
# Each plain flop is made again as its scan twin under the same name. The
# chains are stitched after global placement, so until then every SI pin
# takes the output of its own flop and nothing passes between flops.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$master getName]."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  [$scan findITerm SE] connect $scan_en
  $scan setOrient $orientation
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

# Clock gates
# Synthesis ties the test pin of the gates that it infers to a tie cell.
# In shift mode every gate must pass the clock, so the pin joins scan_en.
set joined 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set tie_nets {}
foreach inst $gates {
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_en} {
    continue
  }
  $pin disconnect
  $pin connect $scan_en
  incr joined
  if {$net ne "NULL" && $net ni $tie_nets} {
    lappend tie_nets $net
  }
}

# Tie cells left without a load
foreach net $tie_nets {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach term [$net getITerms] {
    set driver [$term getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 912 "$left flops are left without a scan twin."
}
utl::info FLW 913 "Scan swap: $swapped flops, $joined clock gates joined to scan_en."
