set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  utl::error FLW 901 "scan_en has no net"
}

# the scan flop has two pins more than its plain twin, so it replaces the instance.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive flavor] } {
    set twin [$db findMaster "SDF${edge}x${drive}_${flavor}"]
    if { $twin == "NULL" } {
      lappend refused "[$inst getName] ($name)"
      continue
    }
    set scan_name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${scan_name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en_net
    odb::dbInst_destroy $inst
    $scan rename $scan_name
    incr swapped
  } elseif { [string match DFF* $name] } {
    lappend refused "[$inst getName] ($name)"
  }
}

# a flop without a scan twin would leave a hole in the chains
if { [llength $refused] > 0 } {
  utl::error FLW 902 "flops without a scan twin: [lrange $refused 0 9]"
}
utl::info FLW 903 "scan swap: $swapped flops"
