# Lane power grid: rails on M1 and M2, straps on M5 and M6; the M6 straps are the pins
source $::env(FLOW_DIR)/sre_lane/setup.tcl
load_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rows and straps
# Most of the lane's drop is along the thin M1 and M2 rails between two M5 straps. At a
# strap pitch of 5.4 um the drop was 0.52% against the 0.4% limit, so the M5 straps stand
# twice as dense as the M6 ones.
define_pdn_grid -name core -voltage_domains Core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The rails and a strap that reach the die edge got pin shapes too; each supply pin is
# made again from its M6 shapes alone.
foreach net $supply_nets {
    set bterm [[ord::get_db_block] findBTerm $net]
    foreach pin [$bterm getBPins] {
        set kept [odb::dbBPin_create $bterm]
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ne $grid_pin_layer} continue
            odb::dbBox_create $kept $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $kept setPlacementStatus FIRM
        odb::dbBPin_destroy $pin
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
