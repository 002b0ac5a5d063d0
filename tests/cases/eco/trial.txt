# One change a line: create_net NET, disconnect INSTANCE PIN NET, connect INSTANCE PIN NET, names as the database spells them
# APB read data bit 0 (clk_apb) through the two inverters of island i39
create_net eco_prdata0_source
create_net eco_prdata0_inverted
disconnect _091439_ Y _014779_
connect _091439_ Y eco_prdata0_source
disconnect spare_i39_inv_0 A spare_i39_tie0
connect spare_i39_inv_0 A eco_prdata0_source
connect spare_i39_inv_0 Y eco_prdata0_inverted
disconnect spare_i39_inv_1 A spare_i39_tie0
connect spare_i39_inv_1 A eco_prdata0_inverted
connect spare_i39_inv_1 Y _014779_

# combiner sum bit 5 into its first delay stage (clk_half) through the two inverters of island i77
create_net eco_combined5_source
create_net eco_combined5_inverted
disconnect _066863_ Y u_combiner\/combined\[5\]
connect _066863_ Y eco_combined5_source
disconnect spare_i77_inv_0 A spare_i77_tie0
connect spare_i77_inv_0 A eco_combined5_source
connect spare_i77_inv_0 Y eco_combined5_inverted
disconnect spare_i77_inv_1 A spare_i77_tie0
connect spare_i77_inv_1 A eco_combined5_inverted
connect spare_i77_inv_1 Y u_combiner\/combined\[5\]
