set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set pnr $::env(PNR_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# technology and cells
read_lef $kit/asap7_tech_7m.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# one corner only, because with several loaded the fast view takes the slow clock-to-output
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_2\[12\]*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# routed block with its extracted wires
read_db $pnr/6_final.odb
set clock_tree_built 1
# the constraints follow the wires, because the port budgets count from a register chosen on the extracted
# clock arrivals
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# the abstract carries an obstruction over the whole block on every layer that the layout occupies, implants
# included
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

write_timing_model -library_name ipred_$corner -cell_name ipred $handoff/ipred_$corner.lib
