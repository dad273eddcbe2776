# ---------------------------------------------------------------------------
# scan_flops.tcl    Scan flip-flops in place of plain ones
# ---------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt, so placement sees
# the scan cells. Until the chains are stitched after global placement, each
# scan input loops back to its own output. The reset synchronizers use
# DFFASRHQN and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan_flops: $swapped flip-flops replaced, $remaining plain DFFH left"
if {$remaining > 0} {
  error "scan_flops: plain flip-flops remain outside the chains"
}
