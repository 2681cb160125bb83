set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set pnr $::env(PNR_DIR)
set step $::env(ECO_STEP)

read_lef $kit/asap7_tech_7m.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# the base is read from its DEF, which keeps the wiring as the router wrote it
switch $step {
  connect {
    read_def $::env(ECO_BASE_DEF)
    set block [ord::get_db_block]

    # spares and loads onto the nets of the wiring list
    set changed {}
    set moved 0
    set handle [open $::env(ECO_WIRING)]
    foreach line [split [read $handle] "\n"] {
      set line [string trim [lindex [split $line "#"] 0]]
      if {$line eq ""} {
        continue
      }
      lassign $line instance_name pin_name net_name
      set instance [$block findInst $instance_name]
      if {$instance eq "NULL"} {
        error "metal eco: no instance $instance_name"
      }
      set pin [$instance findITerm $pin_name]
      if {$pin eq "NULL"} {
        error "metal eco: $instance_name has no pin $pin_name"
      }
      set old [$pin getNet]
      if {$old ne "NULL"} {
        lappend changed [$old getName]
        $pin disconnect
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      $pin connect $net
      lappend changed $net_name
      incr moved
    }
    close $handle

    # every net whose pins changed is routed again, and no other
    set changed [lsort -unique $changed]
    foreach name $changed {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set handle [open $pnr/changed_nets.txt w]
    puts $handle [join $changed "\n"]
    close $handle
    write_def $pnr/eco_connected.def
    puts "metal eco connect: $moved pins moved, [llength $changed] nets to route"
  }

  route {
    # every other net stands as fixed special wiring, so the router can only add the changed nets around it
    read_def $pnr/eco_held.def
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -verbose

    set_thread_count $::env(ROUTE_THREADS)
    set drc $pnr/reports/eco_route_drc.rpt
    file mkdir $pnr/reports
    file delete -force $drc
    detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set markers 0
    if {[file exists $drc]} {
      set handle [open $drc]
      set markers [regexp -all -line {^violation type} [read $handle]]
      close $handle
    }
    puts "metal eco route: $markers markers"
    if {$markers > 0} {
      error "metal eco route: $markers markers, see $drc"
    }
    write_def $pnr/eco_routed.def
  }

  finish {
    # the supply pins come after the signal pins in this copy, as in the base's database, so that the abstract
    # lists its pins in the base's order
    read_def $pnr/eco_final_supply_last.def
    set block [ord::get_db_block]
    set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    write_db $pnr/6_final.odb
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $pnr/6_final.v
    puts "metal eco finish: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
  }

  default {
    error "metal eco: unknown step $step"
  }
}
