source flow/setup.tcl
load_stage placed
set block [ord::get_db_block]

# A chain-engine spare flop moves behind one of its unit's clock gates.
set gated ""
foreach inst [$block getInsts] {
    if {![string match u_chain.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated $net }
    }
    if {$gated ne ""} break
}
set clock [[$block findInst spare_u_chain_sdfh_0] findITerm CLK]
set free [$clock getNet]
$clock disconnect
$clock connect $gated
puts "bad spares: spare_u_chain_sdfh_0 on [$gated getName]"

# A line_rx spare flop moves onto the core clock.
set clock [[$block findInst spare_u_line_rx_sdfh_0] findITerm CLK]
$clock disconnect
$clock connect $free
puts "bad spares: spare_u_line_rx_sdfh_0 on [$free getName]"

# One register-port inverter goes, and a pending AND2 loses its dont_touch.
set inverter [$block findInst spare_u_reg_port_inv_0]
$inverter setDoNotTouch 0
odb::dbInst_destroy $inverter
[$block findInst spare_u_pending_and2_0] setDoNotTouch 0

write_db $build_dir/bad_spares.odb
