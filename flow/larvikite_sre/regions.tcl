# Placement regions for the top's pipeline stages. A register between two far ends costs
# the same wire anywhere on the way, so the placer left stages where the budgets fail. Each
# stage's registers get a box at the end of the wire that has the short budget: neighbor
# inputs at the west edge, a lane's reset register at its pins, the neighbor repeater within
# the lane port's reach of them, the egress repeater halfway to the east edge, local inputs
# where the south pins enter the band, the egress FIFOs, arbiters and port registers at the
# east end, register port and power controller in the middle. Each region takes its own
# reset copy and busy flag by name. Other logic stays free, but for the egress crossbar's.
# Sourced by floorplan.tcl once lanes and pins stand.

set least_depth [expr {round($least_region_depth * $dbu)}]

# Registers whose names, read without the netlist's escapes, match a regular expression
proc registers_matching {expression} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        if {[regexp $expression [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] == 0} { error "regions: no register matches $expression" }
    return $found
}

proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# Gates that feed only the given registers, back to the registers, ports and blocks that
# start their paths. A gate that also feeds other cells is left free, so that it can sit
# between its loads.
proc fanin_gates {registers} {
    set inside [dict create]
    foreach inst $registers { dict set inside $inst 1 }
    set gates {}
    set queue $registers
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                set master [$gate getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $inside $gate]} continue
                dict set inside $gate 1
                lappend gates $gate
                lappend queue $gate
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach gate $gates {
            if {![dict exists $inside $gate]} continue
            foreach iterm [$gate getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                set outside [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} { set outside 1 }
                }
                if {$outside} {
                    dict unset inside $gate
                    set changed 1
                    break
                }
            }
        }
    }
    return [lmap gate $gates { expr {[dict exists $inside $gate] ? $gate : [continue]} }]
}

# Span along one axis (database units) of the top's ports or a lane's pins
proc port_span {names axis} {
    set block [ord::get_db_block]
    set low inf
    set high -inf
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set low [expr {min($low, $axis eq "x" ? [$box xMin] : [$box yMin])}]
        set high [expr {max($high, $axis eq "x" ? [$box xMax] : [$box yMax])}]
    }
    return [list [expr {int($low)}] [expr {int($high)}]]
}

proc lane_span {lane pattern} {
    set low inf
    set high -inf
    foreach iterm [$lane getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
    }
    return [list [expr {int($low)}] [expr {int($high)}]]
}

# A region of given extent along one axis; its depth across follows from the members' area
set region_boxes {}
proc make_region {name members box} {
    global region_boxes
    lassign $box xl yl xh yh
    foreach other $region_boxes {
        lassign $other other_name oxl oyl oxh oyh
        if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} { error "regions: $name overlaps $other_name" }
    }
    lappend region_boxes [list $name $xl $yl $xh $yh]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $xl $yl $xh $yh
    foreach inst $members { $region addInst $inst }
    puts [format "regions: %-16s %5d cells in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $members] \
        [microns [expr {$xh - $xl}]] [microns [expr {$yh - $yl}]] [microns $xl] [microns $yl]]
}

proc depth_for {members extent {density ""}} {
    global stage_density least_depth
    if {$density eq ""} { set density $stage_density }
    return [expr {max($least_depth, int(ceil([cell_area $members] / $density / $extent)))}]
}

# A strip along one of the band's long edges, between low and high in x and setback (in
# database units) from the edge; where it would overlap a strip already made, it moves
# further into the band.
proc make_strip {name members low high edge {density ""} {setback 0}} {
    global region_boxes band_low band_high
    set depth [depth_for $members [expr {$high - $low}] $density]
    set y [expr {$edge eq "south" ? $band_low + $setback : $band_high - $depth - $setback}]
    foreach other $region_boxes {
        lassign $other other_name oxl oyl oxh oyh
        if {$low < $oxh && $oxl < $high && $y < $oyh && $oyl < $y + $depth} {
            set y [expr {$edge eq "south" ? $oyh : $oyl - $depth}]
        }
    }
    make_region $name $members [list $low $y $high [expr {$y + $depth}]]
}

set core [$block getCoreArea]
set band_low [expr {$band_bottom + $edge_margin}]
set band_high [expr {$band_top - $edge_margin}]

foreach lane [lane_instances] {
    regexp {([0-9]+)$} [$lane getName] -> index
    set south [expr {$index in $south_row}]

    # Neighbor input and credit output registers at the west edge, level with the lane's pins
    set members [registers_matching "^g_ingress\\\[$index\\\]\\.u_nbr\\.(edge_|in_|ready_q|pending_q|out_)"]
    lassign [port_span [shares_of $neighbor_bases $index] y] low high
    set depth [depth_for $members [expr {$high - $low}]]
    make_region west_$index $members [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]

    # Neighbor repeater stage west of the lane's neighbor pins
    if {![catch {registers_matching "^g_ingress\\\[$index\\\]\\.u_nbr\\.g_repeater\\."} members]} {
        lassign [lane_span $lane nbr_*] low high
        set lead [expr {round($repeater_lead * $dbu)}]
        make_strip repeater_$index $members [expr {$low - $lead}] [expr {$high - $lead}] [expr {$south ? "south" : "north"}]
    }

    # Local input register where the lane's south pins enter the band
    set members [registers_matching "^g_ingress\\\[$index\\\]\\.u_loc\\."]
    lassign [port_span [shares_of $local_bases $index] x] low high
    make_strip local_$index $members $low $high south $local_density

    # The lane's reset register at its rst_n pin
    set members [registers_matching "^lane_rst_n_q\\\[$index\\\]"]
    lassign [lane_span $lane rst_n] low high
    set middle [expr {($low + $high) / 2}]
    make_strip lane_reset_$index $members [expr {$middle - $least_depth / 2}] [expr {$middle + $least_depth / 2}] \
        [expr {$south ? "south" : "north"}]
}

# Egress repeater of a lane far from the east edge, halfway between the lane's result pins
# and the east edge, so that the lane's output and the hop to the FIFO share the wire. The
# repeaters come after the local strips, so that where the two meet the local registers
# keep the band's edge beside their pins and the repeater moves into the band. Halfway to
# the east edge a strip faces the result pins of the next lane, whose wires come down and
# turn east there, so the strips are sparse: the lane's result bus enters through a taller
# west face, and the next lane's wires pass between the cells. They also stand back from
# the band's edge: against it, lane 5's strip took lane 6's result wires where they turn
# east, and the strip's west face overflowed at global route by 3 tracks.
foreach lane [lane_instances] {
    regexp {([0-9]+)$} [$lane getName] -> index
    set south [expr {$index in $south_row}]
    if {![catch {registers_matching "^u_egress\\.g_lane\\\[$index\\\]\\.g_far\\."} members]} {
        lassign [lane_span $lane out_*] low high
        set shift [expr {([$core xMax] - ($low + $high) / 2) / 2}]
        make_strip egress_far_$index $members [expr {$low + $shift}] [expr {$high + $shift}] [expr {$south ? "south" : "north"}] \
            $repeater_density [expr {round($repeater_setback * $dbu)}]
    }
}

# Egress at the east edge: FIFOs, arbiters and port registers, with the gates between them
# A grant pops a FIFO and counts its credit in the same cycle, and the port registers load
# from the FIFO heads through the crossbar, so all of it stands together by the pins. The
# region holds the crossbar's gates too: the placer keeps other cells out of a region, and
# with the registers alone held here the gates piled up along its west side, where global
# routing overflowed.
set members [registers_matching {^u_egress\.(g_port\[[0-9]+\]\.|hop_q|g_lane\[[0-9]+\]\.[a-z_]+_q)}]
set members [concat $members [fanin_gates $members]]

# Each port's output registers stand in a box of their own against the east edge. Left to
# the placer, all eight ports' registers gathered in the middle 80 um of the region, and
# the crossbar's wires overflowed there.
set port_depth 0
set port_boxes {}
for {set port 0} {$port < $lane_count} {incr port} {
    set port_members [registers_matching "^u_egress\\.g_port\\\[$port\\\]\\.(flit_q|lane_q)"]
    lassign [port_span [shares_of $egress_bases $port] y] low high
    set port_depth [expr {max($port_depth, [depth_for $port_members [expr {$port_box_share * ($high - $low)}]])}]
    lappend port_boxes [list $port $port_members $low $high]
    set members [lmap inst $members { expr {$inst in $port_members ? [continue] : $inst} }]
}
set depth [depth_for $members [expr {$band_high - $band_low}] $east_density]
set east_x [expr {[$core xMax] - $port_depth - $depth}]

# It spans the band between the strips along the lanes' edges
set low $band_low
set high $band_high
foreach other $region_boxes {
    lassign $other other_name oxl oyl oxh oyh
    if {$oxh <= $east_x} continue
    if {$oyl == $band_low || $oyl < ($band_low + $band_high) / 2} { set low [expr {max($low, $oyh)}] } \
    else { set high [expr {min($high, $oyl)}] }
}
make_region east $members [list $east_x $low [expr {[$core xMax] - $port_depth}] $high]

# The boxes stand in pin order but closer together than the pins, around the band's
# middle, so that no port is further than this share of the pins' span from the FIFOs
set spans_low [lindex [lsort -integer [lmap entry $port_boxes { lindex $entry 2 }]] 0]
set spans_high [lindex [lsort -integer [lmap entry $port_boxes { lindex $entry 3 }]] end]
set pitch [expr {int($port_box_share * ($spans_high - $spans_low) / [llength $port_boxes])}]
set middle [expr {($spans_low + $spans_high) / 2}]
foreach entry $port_boxes {
    lassign $entry port port_members port_low port_high
    set rank [lsearch [lsort -integer -index 1 [lmap other $port_boxes { list [lindex $other 0] [lindex $other 2] }]] "$port $port_low"]
    set box_low [expr {$middle + ($rank - [llength $port_boxes] / 2) * $pitch}]
    make_region port_$port $port_members [list [expr {[$core xMax] - $port_depth}] $box_low [$core xMax] [expr {$box_low + $pitch}]]
}

# Register port and power controller in the middle
set members [registers_matching {^u_(regport|power)\.}]
set side [expr {max(round($middle_region_side * $dbu), int(ceil(sqrt([cell_area $members] / $stage_density))))}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {($band_low + $band_high) / 2}]
make_region middle $members [list [expr {$middle_x - $side / 2}] [expr {$middle_y - $side / 2}] \
    [expr {$middle_x + $side / 2}] [expr {$middle_y + $side / 2}]]
