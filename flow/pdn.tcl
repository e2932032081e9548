# Power grid

# Size the straps
# Assume 100 mW at the typical corner, logic plus 4 mW for each of the seven
# SRAMs, which is 56 mA on each rail at 1.8 V. The grid is fed only where the
# top's ring meets the met5 straps at the west and east edges, so each of the
# N straps carries I/N to its middle and drops I/N x (0.0285 ohm/sq x L / w) / 8
# there. With L = 2,920 um, w = 1.6 um and N = 71 (27.2 um pitch over 1,945 um)
# that is 5 mV, 0.3% of the supply, which leaves most of the 3% budget to the
# vias, the met4 stripes and the met1 rails. The met4 pitch of 27.14 um puts
# every rail segment within 13.6 um of a via stack. Each layer gives 6% of its
# tracks to the grid.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$|^VPB$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$|^VNB$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: met1 rails, met4 stripes, met5 straps over the whole core
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs: met5 straps down to their met4 rings
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
