lassign $argv top out_dir
set rtl_files $::env(RTL_FILES)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner; the first library gives the units
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# scan-capable flops only: DFFHQx4 and the other Q-output and asynchronous flops have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*}

set_thread_count $::env(NUM_CORES)

# cells grouped and named by their module, for placement regions and path reports, with logic optimised across the borders
set_keep_hierarchy -all -across

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hardened partitions stay instances at the top
set boxes {}
foreach block $::env(HARD_BLOCKS) {
  lappend boxes -blackbox $block
}
read_rtl -top $top {*}$boxes {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist -flat -paths $out_dir/synth.v
