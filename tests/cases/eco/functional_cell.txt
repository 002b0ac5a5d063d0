# One change a line: create_net NET, disconnect INSTANCE PIN NET, connect INSTANCE PIN NET, names as the database spells them
# A functional register moved and its data gate resized, which a metal-only ECO refuses before any edit
create_net eco_prdata0_source
move u_apb_regs\/apb_prdata\[0\]$_DFF_P_ 135.108 140.670
resize _091439_ AO32x2_ASAP7_75t_SL
