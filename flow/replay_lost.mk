# Release 1.1 ECO settings, on top of the release's own

include flow/config.mk

# ECO
# Records of scripts/eco_netlist.py, and the names of the new cells and nets
export DEMOD_ECO_RECORDS = $(RESULTS_DIR)/eco_records.tcl
export DEMOD_ECO_PREFIX = eco_replay_lost
# Fill is taken out within this distance of a new cell's anchor (um)
export DEMOD_ECO_FILL_WINDOW = 12
