# Extracted parasitics of one stage's database, as a SPEF file for the timer
source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $flow_dir/$stage.odb

# The extractor reaches the timer only through a SPEF file, and it rewrites the wires that it reads, so this session
# saves nothing.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
