# LEF abstract of the final database
source [file join [file dirname [info script]] common.tcl]

load_stage final

# Every layer that the block uses, M8 and M9 with their supply straps too, is closed outside the pins, because the top
# routes no signal over the slice.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_TOP).lef
