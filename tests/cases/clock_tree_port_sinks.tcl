# Faults for clock_tree on the pclk port net: an antenna diode, which the check must not take for
# a sink (DIODE_ODB), and then one APB register clocked straight from the port as well (BAD_ODB).
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set port_net [[$block findBTerm pclk] getNet]

# ANTENNA DIODE
set root ""
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        set root [$iterm getInst]
        break
    }
}
if {$root eq ""} {
    error "pclk drives no tree"
}
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] clock_port_diode]
[$diode findITerm DIODE] connect $port_net
$diode setLocation {*}[$root getLocation]
$diode setPlacementStatus PLACED
global_connect
puts "clock_tree_port_sinks: diode beside [$root getName] on [$port_net getName]"
write_db $::env(DIODE_ODB)

# REGISTER ON THE PORT NET
# The flat-read synthesis names the APB read-data registers after the top-level port
# (apb_rdata[31]$_DFFE_PN0P_), the earlier one after the register in u_apb_regs.
set flop ""
foreach inst [$block getInsts] {
    if {[string match *apb_rdata* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no APB read-data register"
}
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $port_net
puts "clock_tree_port_sinks: [$flop getName] clocked from [$port_net getName]"
write_db $::env(BAD_ODB)
