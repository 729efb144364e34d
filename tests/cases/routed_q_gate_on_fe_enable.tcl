# Routed clk_q gate on the clk_fe enable, which divides clk_q by two

set block [ord::get_db_block]
set fe_enable [[[$block findInst u_clock_gen.u_fe_gate.u_icg] findITerm ENA] getNet]
set q_enable [[$block findInst u_clock_gen.u_q_gate.u_icg] findITerm ENA]

# Move the clk_q gate's enable onto the clk_fe enable net
set old_net [$q_enable getNet]
$q_enable disconnect
$q_enable connect $fe_enable
puts "Moved the clk_q gate's enable from [$old_net getName] to [$fe_enable getName]"
