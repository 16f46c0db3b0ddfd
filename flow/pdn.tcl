# Power grid: M1 and M2 rails, M5 to M7 straps, an M8 mesh with the block pins, a mesh over each register file

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V7 cuts at 34 nm, under the deck's 45 nm spacing, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# SRAMs
# The memories' supply pins run along M4, so the core's M5 straps cross them.
set memories {}
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[string match fakeregfile* $master]} { lappend register_files $master } else { lappend memories $master }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Register files
# A register file is 8.4 um wide, so the core's straps cross it once or not at all, and its
# 1.5 mW then entered through one M4 pin and one strap: the static drop reached 8.4% at the
# east edge, where the nearest M7 strap lay 15 um away. Each register file gets its own mesh
# from M5 to M7, tied to the M8 straps above it.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells [lsort -unique $register_files] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch 0.078
