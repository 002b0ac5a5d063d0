# Registers with their enables for the power analysis, the flow's synthesis up to clock gating
yosys -import
# relative, since the map file's path enters the names of the cells that it makes
set synth_flow_dir flow
set out $::env(ENABLE_SHARES_DIR)

source [file join $synth_flow_dir synth_generic.tcl]

# No enable is unmapped and no clock gate is inserted, so every register keeps its enable, also behind the RTL's
# clock gates and in the clock, reset and synchronizer units.
fold_reset_enables

# Internal nets keep their names in the Verilog, so that a monitor can name every net of the json.
write_verilog -norename $out/enables.v
write_json $out/enables.json

# cell counts
tee -o $out/register_types.rpt stat -width
