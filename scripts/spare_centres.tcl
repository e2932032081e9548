# Spare cluster centres of a placement

# Lay out the clusters on the database without creating them, and print
# their centres as flow/config.mk lists them in DEMOD_SPARE_CENTRES
read_db $::env(SPARE_ODB)
set ::env(DEMOD_SPARE_CENTRES) {}
set ::env(DEMOD_SPARE_LAYOUT_ONLY) 1
source flow/spare_cells.tcl
