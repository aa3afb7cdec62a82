# sce_engine power grid

source flow/common/open.tcl
open_checkpoint $level_dir/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, ring, straps and block pins
# M1 and M2 follow the rows. M5 straps run over the whole block, macros
# included, and are the block's supply pins, so the top joins them from M6.
# M4 carries only the ring's horizontal sides in the margin, because pdngen
# finds no via from the rails to M5 under an M4 strap over the rows.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths $pdn_ring_width -spacings $pdn_ring_spacing \
    -core_offsets $pdn_ring_offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# Macros take the M5 straps on their own M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $flow_macros \
    -orient {R0 MY MX R180} -halo $floorplan_macro_halo -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

report_stage 3_pdn
write_checkpoint 3_pdn.odb
