source [file join [file dirname [info script]] setup.tcl]

open_stage 3_scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails joined by via stacks to vertical TopMetal1 straps, which are the block's supply pins
# Metal5 straps stay over the macros, because a Metal5 strap beside a rail blocks that rail's via stack.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid: horizontal Metal5 straps across each SRAM join its upright Metal4 supply pins to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply net reaches its pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins left unconnected"
}

save_stage 4_pdn
