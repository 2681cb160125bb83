set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set pnr $::env(PNR_DIR)

# the part's own settings by stage, the 1200 MHz part unless FLOW_PART names another
set part [expr {[info exists ::env(FLOW_PART)] ? $::env(FLOW_PART) : "ipred"}]
source [file dirname [info script]]/settings/$part.tcl

# technology and cells
read_lef $kit/asap7_tech_7m.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# timing views, slow and fast
define_corners ss ff
foreach corner {ss ff} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_2\[12\]*.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# design, with routing layers once the floorplan has made tracks
if {[info exists input]} {
  read_db $pnr/$input
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  read_verilog $::env(NETLIST)
  link_design ipred
}
read_sdc $::env(FUNC_SDC)
source $kit/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# slvt cells come from synthesis, the clock tree's buffers and the slvt step of the repair stages below, which
# fill the share up to these limits in percent of the standard cells against the cap of 25; every other step,
# hold repair too, sizes and buffers in rvt and lvt only
set slvt_cells {*_ASAP7_75t_SL}
set slvt_share_limits {repair 20.0 route_global 22.0 eco 23.0}
# hold slack in ps that a cell's output must keep beyond its own gain to be swapped
set slvt_hold_margin 15.0
set_dont_use $slvt_cells

# the router's own commands for the part
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}
