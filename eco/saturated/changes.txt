# STATUS.SATURATED on spare cells of Release 1.3: one change a line, names as the database spells them.
# Every register's QN drives a spare inverter whose output carries the RTL name, as the synthesized netlist
# names it. A spare input that no line connects stays on its island's tie net.

# u_combiner.sat_combined, clk_half, island i77
# The base's clamp of combined[14:0] forces 1 on _053781_ (I above the limit) and 0 on a low _053778_ (I below
# it); that of combined[29:15] forces 1 on a low net2860 (Q above) and 0 on _053698_ (Q below).
create_net eco_sat_no_i_high_q_low
disconnect spare_i77_nor2_0 A spare_i77_tie0
connect spare_i77_nor2_0 A _053781_
disconnect spare_i77_nor2_0 B spare_i77_tie0
connect spare_i77_nor2_0 B _053698_
connect spare_i77_nor2_0 Y eco_sat_no_i_high_q_low

create_net eco_sat_no_i_low_q_high
disconnect spare_i77_and2_0 A spare_i77_tie0
connect spare_i77_and2_0 A _053778_
disconnect spare_i77_and2_0 B spare_i77_tie0
connect spare_i77_and2_0 B net2860
connect spare_i77_and2_0 Y eco_sat_no_i_low_q_high

create_net eco_sat_combined_d
disconnect spare_i77_nand2_0 A spare_i77_tie0
connect spare_i77_nand2_0 A eco_sat_no_i_high_q_low
disconnect spare_i77_nand2_0 B spare_i77_tie0
connect spare_i77_nand2_0 B eco_sat_no_i_low_q_high
connect spare_i77_nand2_0 Y eco_sat_combined_d

create_net eco_sat_combined_n
disconnect spare_i77_dffhqn_0 CLK spare_i77_tie0
connect spare_i77_dffhqn_0 CLK clknet_clkleaf_clk_half_215
disconnect spare_i77_dffhqn_0 D spare_i77_tie0
connect spare_i77_dffhqn_0 D eco_sat_combined_d
connect spare_i77_dffhqn_0 QN eco_sat_combined_n

create_net u_combiner\/sat_combined
disconnect spare_i77_inv_0 A spare_i77_tie0
connect spare_i77_inv_0 A eco_sat_combined_n
connect spare_i77_inv_0 Y u_combiner\/sat_combined

# u_combiner.sat_ac0, clk_half, island i77
create_net eco_sat_ac0_n
disconnect spare_i77_sdfh_0 CLK spare_i77_tie0
connect spare_i77_sdfh_0 CLK clknet_clkleaf_clk_half_215
disconnect spare_i77_sdfh_0 D spare_i77_tie0
connect spare_i77_sdfh_0 D u_combiner\/sat_combined
connect spare_i77_sdfh_0 QN eco_sat_ac0_n

create_net u_combiner\/sat_ac0
disconnect spare_i77_inv_1 A spare_i77_tie0
connect spare_i77_inv_1 A eco_sat_ac0_n
connect spare_i77_inv_1 Y u_combiner\/sat_ac0

# u_combiner.saturated, clk_quarter, island i11
# net5236 is word_load inverted (a buffer of the word_load register's QN); net9387 is rst_quarter.
create_net eco_sat_word_none
disconnect spare_i11_nor2_0 A spare_i11_tie0
connect spare_i11_nor2_0 A u_combiner\/sat_combined
disconnect spare_i11_nor2_0 B spare_i11_tie0
connect spare_i11_nor2_0 B u_combiner\/sat_ac0
connect spare_i11_nor2_0 Y eco_sat_word_none

create_net eco_sat_word_clear
disconnect spare_i11_or2_0 A spare_i11_tie0
connect spare_i11_or2_0 A eco_sat_word_none
disconnect spare_i11_or2_0 B spare_i11_tie0
connect spare_i11_or2_0 B net5236
connect spare_i11_or2_0 Y eco_sat_word_clear

create_net eco_saturated_d
create_net eco_saturated_n
disconnect spare_i11_aoi21_0 A1 spare_i11_tie0
connect spare_i11_aoi21_0 A1 eco_sat_word_clear
disconnect spare_i11_aoi21_0 A2 spare_i11_tie0
connect spare_i11_aoi21_0 A2 eco_saturated_n
disconnect spare_i11_aoi21_0 B spare_i11_tie0
connect spare_i11_aoi21_0 B net9387
connect spare_i11_aoi21_0 Y eco_saturated_d

disconnect spare_i11_dffhqn_0 CLK spare_i11_tie0
connect spare_i11_dffhqn_0 CLK clknet_clkleaf_clk_quarter_190
disconnect spare_i11_dffhqn_0 D spare_i11_tie0
connect spare_i11_dffhqn_0 D eco_saturated_d
connect spare_i11_dffhqn_0 QN eco_saturated_n

create_net saturated
disconnect spare_i11_inv_0 A spare_i11_tie0
connect spare_i11_inv_0 A eco_saturated_n
connect spare_i11_inv_0 Y saturated

# u_apb_regs.u_status_sync.sync_stage1[4], clk_apb, island i22
create_net eco_sync_stage1_4_n
disconnect spare_i22_sdfh_0 CLK spare_i22_tie0
connect spare_i22_sdfh_0 CLK clknet_leaf_16_apb_pclk
disconnect spare_i22_sdfh_0 D spare_i22_tie0
connect spare_i22_sdfh_0 D saturated
connect spare_i22_sdfh_0 QN eco_sync_stage1_4_n

create_net u_apb_regs\/u_status_sync\/sync_stage1\[4\]
disconnect spare_i22_inv_0 A spare_i22_tie0
connect spare_i22_inv_0 A eco_sync_stage1_4_n
connect spare_i22_inv_0 Y u_apb_regs\/u_status_sync\/sync_stage1\[4\]

# u_apb_regs.u_status_sync.sync_stage2[4], clk_apb, island i22
create_net eco_sync_stage2_4_n
disconnect spare_i22_sdfh_1 CLK spare_i22_tie0
connect spare_i22_sdfh_1 CLK clknet_leaf_16_apb_pclk
disconnect spare_i22_sdfh_1 D spare_i22_tie0
connect spare_i22_sdfh_1 D u_apb_regs\/u_status_sync\/sync_stage1\[4\]
connect spare_i22_sdfh_1 QN eco_sync_stage2_4_n

create_net u_apb_regs\/u_status_sync\/sync_stage2\[4\]
disconnect spare_i22_inv_1 A spare_i22_tie0
connect spare_i22_inv_1 A eco_sync_stage2_4_n
connect spare_i22_inv_1 Y u_apb_regs\/u_status_sync\/sync_stage2\[4\]

# u_apb_regs.register_value[5] of STATUS into apb_prdata[5], island i22
# _036700_ enables a register read into apb_prdata, _037226_ is low for the STATUS address, and _014779_ is the
# base's next apb_prdata[5].
create_net eco_status5_read_n
disconnect spare_i22_nand2_0 A spare_i22_tie0
connect spare_i22_nand2_0 A _036700_
disconnect spare_i22_nand2_0 B spare_i22_tie0
connect spare_i22_nand2_0 B u_apb_regs\/u_status_sync\/sync_stage2\[4\]
connect spare_i22_nand2_0 Y eco_status5_read_n

create_net eco_status5_read
disconnect spare_i22_nor2_0 A spare_i22_tie0
connect spare_i22_nor2_0 A eco_status5_read_n
disconnect spare_i22_nor2_0 B spare_i22_tie0
connect spare_i22_nor2_0 B _037226_
connect spare_i22_nor2_0 Y eco_status5_read

create_net eco_prdata5_d
disconnect spare_i22_or2_0 A spare_i22_tie0
connect spare_i22_or2_0 A _014779_
disconnect spare_i22_or2_0 B spare_i22_tie0
connect spare_i22_or2_0 B eco_status5_read
connect spare_i22_or2_0 Y eco_prdata5_d
disconnect u_apb_regs\/apb_prdata\[5\]$_DFF_P_ D _014779_
connect u_apb_regs\/apb_prdata\[5\]$_DFF_P_ D eco_prdata5_d
