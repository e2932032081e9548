# Power grid

# Strap sizes. At the typical corner the block draws roughly 80 mW from 1.8 V
# (logic plus 4 mW for each of the seven SRAMs), about 45 mA on each rail. The
# grid is fed only where the top's ring meets the met5 straps at the east and
# west edges, so a strap of length L = 2,830 um carries I/N to its middle, and
# its drop is I/N x (0.0285 ohm/sq x L / w) / 8. With N = 69 straps (27.2 um
# pitch over 1,890 um) and w = 1.6 um that is 2.7 mV, 0.15% of the supply,
# which leaves nearly all of the 3% budget to the vias, met4 and the met1
# rails. The met4 pitch of 27.14 um keeps a rail segment within 13.6 um of a
# via stack. Both layers use 6% of their tracks.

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
