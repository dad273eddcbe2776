# ---------------------------------------------------------------------------
# slvt_third.tcl    Deliberate test bug: a third of LVT cells made SLVT
# ---------------------------------------------------------------------------

# Deliberate test bug. Every third LVT logic cell is swapped for its SLVT
# twin, which puts the share a few points over the cap.
set db [ord::get_db]
read_db build/glarus_cfr/final.odb
set block [ord::get_db_block]

set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  if {[incr seen] % 3 != 0} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
if {$swapped == 0} {
  puts "slvt_third: no cell swapped"
  exit 1
}

write_db build/glarus_cfr/final.odb
puts "slvt_third: $swapped cells swapped to SLVT"
