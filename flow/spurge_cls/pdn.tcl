# ============================================================================
# pdn.tcl
# Supply mesh of the top, bumps to slices and strip
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Outline grid
# ----------------------------------------------------------------------------

# M8 and M9 form the mesh under the bumps over the whole outline. M7 straps
# step it down to the slices' M6 pins and to the strip's M6 straps, because
# M6 and M8 run the same way and never cross. The strip's M6 straps stand at
# half the M7 pitch, because the clusters of long-wire repeaters under the
# slices dropped 17 mV with the M5 straps spanning 10.8 um between them.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 1.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Closer V6 and V8 cuts break the deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cls_slice"} {
    lappend slice_names [$inst getName]
  }
}
define_pdn_grid -name slices -voltage_domains CORE -macro -instances $slice_names \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Directory
# ----------------------------------------------------------------------------

define_pdn_grid -name directory -voltage_domains CORE -macro -cells fakeram7_256x34 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid directory -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies

save_stage pdn
