# Frame check ECO of release 1.2
# One round on release 1.1's final database, which make copies in as
# release.odb with its scaled parasitics. The patch comes from
# scripts/eco_patch.py.
set eco_input release
set eco_output final
set eco_repair $::env(FLOW_DIR)/eco_patch.tcl
source $::env(FLOW_DIR)/eco_round.tcl

# Report the patched paths on the extracted parasitics
# Every path through a patch cell ends at a patched register. The
# leaves' other paths see one more gate input on their nets, nothing else.
report_checks -path_delay max -scenes slow -through [get_pins eco_patch_*/*] -group_path_count 12 -format end
report_checks -path_delay min -scenes fast -through [get_pins eco_patch_*/*] -group_path_count 12 -format end
report_checks -path_delay max -scenes slow -through [get_pins eco_patch_*/*]
