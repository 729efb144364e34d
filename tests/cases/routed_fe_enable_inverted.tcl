# Routed clk_fe gate with its enable inverted

set block [ord::get_db_block]
set gate [$block findInst u_clock_gen.u_fe_gate.u_icg]
set enable [$gate findITerm ENA]
set net [$enable getNet]

# Put an inverter between the enable register and the gate
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] fault_enable_inverter]
set inverted [odb::dbNet_create $block fault_enable_inverted]
$enable disconnect
$enable connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
puts "Inverted the enable of [$gate getName] on net [$net getName]"
