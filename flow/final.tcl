# Fill, supplies, and the final database with its netlist, DEF and extracted parasitics
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

load_stage vt_swap
set block [ord::get_db_block]
set reports $flow_dir/final
file mkdir $reports

# Fill after routing takes filler cells of both flavours only, because decap cells carry M1 shapes that can break
# spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
