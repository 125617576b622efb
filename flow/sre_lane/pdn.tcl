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
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 1.2
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2

# Row ends
# A row that ends at an SRAM keep-out or at the die edge is fed from one side only, and on
# L16 a leaf clock buffer 1.6 um past the last M5 strap pair dropped 3.85 mV on VSS, over
# the lane's share. Each row end more than 0.6 um from the regular pairs gets a pair of its
# own, 0.3 um inside the row, clear of a regular pair just outside it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict set row_ends [expr {[$box xMin] / double($dbu)}] west
    dict set row_ends [expr {[$box xMax] / double($dbu)}] east
}
set end_pairs 0
dict for {end side} $row_ends {
    # Nearest regular pair on the row's side of the end, by its first strap's centre
    set step [expr {($end - $m5_offset) / $m5_pitch}]
    if {$side eq "east"} {
        set centre [expr {$m5_offset + floor($step) * $m5_pitch}]
        set stub [expr {$end - ($centre - $m5_width / 2.0 + $pair_width)}]
        set start [expr {$end - 0.3 - $pair_width}]
    } else {
        set centre [expr {$m5_offset + ceil($step) * $m5_pitch}]
        set stub [expr {$centre - $m5_width / 2.0 - $end}]
        set start [expr {$end + 0.3}]
    }
    if {$stub <= 0.6} continue
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
        -offset [format %.3f [expr {$start + $m5_width / 2.0}]] -number_of_straps 1 -snap_to_grid
    incr end_pairs
}
puts "pdn: $end_pairs row-end strap pairs on M5"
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
