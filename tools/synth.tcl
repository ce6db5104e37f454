lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# slow corner libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120
                 OA_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_[subst $group].lib*]
    read_liberty [lindex $found 0]
  }
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# flops go to cells with a scan twin of the same output (DFFHQN to SDFH), since
# DFFHQx4 has Q where every scan flop has QN, and no scan flop has a set or clear
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, so the register check and eqcheck can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_design_area
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
