# Flow constraints

# Leave test_mode and scan_en free so that shift paths are repaired too.
source constraints/demod.sdc
source constraints/demod_scan.sdc
