# Usage: gatesyn tools/synth.tcl TOP SDC FILE_LIST OUTPUT_DIR [BLACKBOX ..]
lassign $argv top sdc file_list output
set blackboxes [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM

# LIBRARIES
# LVT comes first: it sets the units and is the primary flavor. RVT and SLVT may be mixed in.
set cell_libraries {}
foreach flavor {LVT RVT SLVT} {
  lappend cell_libraries \
    $libraries/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $libraries/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $libraries/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libraries
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $libraries/$macro.lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  foreach library $::env(SYNTH_EXTRA_LIBS) {
    read_liberty $library
  }
}

# CELL CHOICE
# Fractional drives are barred as in the platform. Scan flops come in after the floorplan,
# and DFFHQx4 has no scan twin. Registers stay LVT, like the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFL*}

# DESIGN
set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel
set rtl_options [list -top $top]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# REGISTERS
# Registers keep their names and polarity, so that equivalence and sign-off's RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# CONSTRAINTS
# Layout derates are 5%. A late derate 5% above that leaves room for placement and repair.
read_sdc -read_dir /opt/signoff $sdc
set_timing_derate -late 1.10 -cell_delay

# BUILD
file mkdir $output
synthesize -stages $output/stages
report_results
report_cell_usage -flat
write_netlist $output/$top.v
write_register_record $output/$top.registers.tsv
