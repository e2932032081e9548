# Placed timing repair settings

source flow/padding.tcl

# Keep the platform's excluded cells out of the repair, since this step does not load them
set_dont_use $::env(DONT_USE_CELLS)
