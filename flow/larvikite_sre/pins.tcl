# Top pins by interface, in order on the tracks of their layers. Sourced by floorplan.tcl
# once the lanes stand, since the south and north groups follow the lanes' own pins.

# Bits of one lane's (or port's) share of a bus, lowest first
proc share_of {base index} {
    set bits [get_ports -quiet "${base}\[*\]"]
    if {[llength $bits] == 0} {
        set port [get_ports -quiet $base]
        if {[llength $port] == 0} { error "pins: no port $base" }
        return [list $base]
    }
    set width [expr {[llength $bits] / 8}]
    if {$width * 8 != [llength $bits]} { error "pins: $base has [llength $bits] bits, not eight shares" }
    set names {}
    for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
        lappend names "${base}\[$bit\]"
    }
    return $names
}

proc shares_of {bases index} {
    set names {}
    foreach base $bases { lappend names {*}[share_of $base $index] }
    return $names
}

# Spreads pins evenly from begin to end (microns) along an edge, in list order, cycling over
# the layers; each pin goes to the nearest track of its layer. Pins that share a layer must
# stay two tracks apart.
proc spread_pins {edge names layers begin end} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $names]
    set begin [expr {round($begin * [$block getDbUnitsPerMicron])}]
    set end [expr {round($end * [$block getDbUnitsPerMicron])}]
    set step [expr {$count > 1 ? double($end - $begin) / ($count - 1) : 0.0}]
    foreach layer $layers {
        lassign [track_pattern $layer] origin pitch
        if {$count > 1 && $step * [llength $layers] < 2 * $pitch} {
            error "pins: $count pins do not fit on [join $layers /] between [microns $begin] and [microns $end] um on the $edge edge"
        }
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [track_pattern $layer] origin pitch
        set along [expr {$begin + $index * $step}]
        set along [expr {$origin + round(($along - $origin) / double($pitch)) * $pitch}]
        switch $edge {
            west  { set location [list [$die xMin] $along] }
            east  { set location [list [$die xMax] $along] }
            south { set location [list $along [$die yMin]] }
            north { set location [list $along [$die yMax]] }
        }
        place_pin -pin_name $name -layer $layer -location [lmap value $location { microns $value }] -force_to_die_boundary
        incr index
    }
}

# Span along x (microns) of a lane's pins whose names match a pattern
proc lane_pin_span {lane pattern} {
    set low inf
    set high -inf
    foreach iterm [$lane getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
    }
    if {$low == inf} { error "pins: [$lane getName] has no pin $pattern" }
    return [list [microns $low] [microns $high]]
}

set lanes [lane_instances]
set horizontal_layers $horizontal_pin_layers
set vertical_layers $vertical_pin_layers
set pin_margin [microns $edge_margin]
set band_low [expr {[microns $band_bottom] + $pin_margin}]
set band_high [expr {[microns $band_top] - $pin_margin}]
set placed 0

# West: neighbor ingress and credit return
# Lanes 0 to 3 take the lower half of the band edge and lanes 7 to 4 the upper half, so the
# nearest lane's wires turn off first and no group crosses another. Inside a north group the
# order runs downward, mirroring the north row.
set neighbor_bases {nbr_in_valid nbr_in_data nbr_in_side nbr_in_ready
    nbr_credit_valid nbr_credit_reset nbr_credit_seg nbr_credit_gen nbr_credit_seq}
set west {}
foreach index $south_row { lappend west {*}[shares_of $neighbor_bases $index] }
foreach index [lreverse $north_row] { lappend west {*}[lreverse [shares_of $neighbor_bases $index]] }
spread_pins west $west $horizontal_layers $band_low $band_high
incr placed [llength $west]

# East: switch egress, ports 0 to 3 below and 7 to 4 above, as the lanes that they serve
# after reset. The strips along the east lanes' edges hold the egress region off the
# band's edges, so the pins stay within its height: port registers at the region's top
# and bottom rows, wired to pins beyond them, crowded its corners.
set egress_bases {egr_valid egr_data egr_side egr_lane egr_grant}
set east {}
foreach index $south_row { lappend east {*}[shares_of $egress_bases $index] }
foreach index [lreverse $north_row] { lappend east {*}[lreverse [shares_of $egress_bases $index]] }
spread_pins east $east $horizontal_layers [expr {$band_low + $east_pin_inset}] [expr {$band_high - $east_pin_inset}]
incr placed [llength $east]

# South: local ingress
# Each column takes the groups of its south and its north lane side by side, centred under
# the lanes' own local pins; the north lane's wires cross the south lane on M7.
set local_bases {loc_in_valid loc_in_data loc_in_side loc_in_ready}
set vertical_pitch [microns [lindex [track_pattern [lindex $vertical_layers 0]] 1]]
set local_spacing [expr {$vertical_pin_tracks * $vertical_pitch}]
foreach index $south_row north_index $north_row {
    set south_lane [lindex $lanes $index]
    set names [concat [shares_of $local_bases $index] [shares_of $local_bases $north_index]]
    lassign [lane_pin_span $south_lane loc_in_*] low high
    set width [expr {max($high - $low, [llength $names] * $local_spacing)}]
    set center [expr {($low + $high) / 2}]
    spread_pins south $names $vertical_layers [expr {$center - $width / 2}] [expr {$center + $width / 2}]
    incr placed [llength $names]
}

# North: clock, resets, register port and test
# clk stands in the middle of the die, over the channel between the middle lanes, where the
# clock trunk comes down into the band. The register port lies west of it, the test pins
# east of it, and each lane's two scan chains over the lane's own scan pins. The top's own
# chains start beside the test pins; placement moves them over their flops.
set north_spacing [expr {$vertical_pin_tracks * $vertical_pitch}]
set die_middle [expr {[microns $die_width] / 2}]
set register_port {}
foreach base {rst_n reg_rst_n reg_clk reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata} {
    set bits [lsort -dictionary [lmap port [get_ports -quiet "${base}\[*\]"] { get_full_name $port }]]
    if {[llength $bits] == 0} { set bits [list $base] }
    lappend register_port {*}$bits
}
set test {scan_en test_mode}
set lane_chains {}
foreach bit [lsort -dictionary [lmap port [get_ports scan_in*] { get_full_name $port }]] {
    regexp {\[([0-9]+)\]} $bit -> chain
    if {$chain >= 16} {
        lappend test $bit [string map {scan_in scan_out} $bit]
    } else {
        lappend lane_chains $bit
    }
}
set clock_x [expr {$die_middle}]
spread_pins north [list clk] $vertical_layers $clock_x $clock_x
set register_end [expr {$clock_x - $north_spacing}]
spread_pins north [lreverse $register_port] $vertical_layers \
    [expr {$register_end - ([llength $register_port] - 1) * $north_spacing}] $register_end
set test_begin [expr {$clock_x + $north_spacing}]
spread_pins north $test $vertical_layers $test_begin [expr {$test_begin + ([llength $test] - 1) * $north_spacing}]
incr placed [expr {1 + [llength $register_port] + [llength $test]}]

foreach index $south_row north_index $north_row {
    set north_lane [lindex $lanes $north_index]
    set names {}
    foreach lane_index [list $north_index $index] {
        foreach chain [list [expr {2 * $lane_index}] [expr {2 * $lane_index + 1}]] {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    lassign [lane_pin_span $north_lane scan_*] low high
    set center [expr {($low + $high) / 2}]
    set half [expr {([llength $names] - 1) * $north_spacing / 2}]
    spread_pins north $names $vertical_layers [expr {$center - $half}] [expr {$center + $half}]
    incr placed [llength $names]
}

# Every port placed exactly once
set ports [llength [get_ports *]]
if {$placed != $ports} { error "pins: $placed of $ports ports placed" }
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] != 1} { error "pins: [$bterm getName] has [llength [$bterm getBPins]] pin shapes" }
}
set sides {}
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} { dict incr sides west } \
    elseif {[$box xMax] == [[$block getDieArea] xMax]} { dict incr sides east } \
    elseif {[$box yMin] == [[$block getDieArea] yMin]} { dict incr sides south } \
    else { dict incr sides north }
}
puts "pins: [join [lmap {side count} $sides { list $side $count }] {, }]"
