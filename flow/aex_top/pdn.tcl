# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The top's own rows in the bands, columns and channels take M1 and M2 rails and M5 straps.
# M5 and M7 both run north to south, so two pairs of M6 straps in each band join them; the
# offset puts both pairs inside each band. M7 straps run over the whole die and reach the
# partitions' M6 straps. M8 and M9 carry power only, and M9 holds the supply pins.
# The checker draws 59 mW through its M6 pins. With M8 and M9 at a 21.6 um pitch and a few
# cuts between M6 and M7, the top's drop to its pins was 3.5%; M8 and M9 at 5.4 um and full
# via arrays of 0.078 um pitch bring it to about 1.1% of the 1.5% share.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.08 -pitch 5.4 -offset 1.34
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule; 0.078 um keeps the
# 45 nm between cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# The default via array between M8 and M9 breaks the wire rules of the GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' supply pins take the same via arrays from the top's M7 straps.
set partition_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
