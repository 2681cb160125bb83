set input 1_5_grid.odb
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set ground [$block findNet VSS]

# every flop with only D, CLK and QN takes its scan twin, which leaves the reset synchronizers plain
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set old_name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${old_name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  # chains are stitched by location after the first global placement, so the scan input waits on the ground net
  [$scan findITerm SI] connect $ground
  odb::dbInst_destroy $inst
  $scan rename $old_name
  incr swapped
}
global_connect

puts "scan flops $swapped, flops left plain $kept"

write_db $pnr/1_floorplan.odb
