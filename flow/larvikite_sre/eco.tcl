# Top ECO on the routed database. The lane's shapes past its outline become obstructions,
# the top's nets that come within spacing of them lose their wires and are routed again
# inside their guides, and the obstructions go once routing is done. Then a few cells
# change threshold voltage in place, which needs no new wiring.
#
# Why: the top's copy of the lane abstract ends its obstructions at the lane's outline
# (they covered the lane's pins before), while the lane's supply via stacks on its edge
# rails reach up to 23 nm past it. The whole sign-off of layout R3 found one M3
# corner-to-corner marker (M3.S.6) at (549.31, 366.37) um, where a top wire ended 17 nm
# from such a via on lane 6's south edge.
set corners {slow fast}
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 5_2_route

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Reach around a spill shape inside which a top wire is rerouted: the widest spacing that
# the technology asks of M3 to M5 (end-of-line keep-out 31 nm), with a nanometre to spare.
# It is kept here, not among the settings, which every stage reads.
set eco_spill_reach 0.032
set reach [expr {round($eco_spill_reach * $dbu)}]

# Spill shapes of one lane, {layer x1 y1 x2 y2} in the lane's database units
proc read_spill {path dbu} {
    set shapes {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
        if {[llength $line] != 5} { error "eco: unparsed line in $path: $line" }
        lassign $line layer x1 y1 x2 y2
        lappend shapes [list $layer {*}[lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $dbu)} }]]
    }
    close $file
    if {[llength $shapes] == 0} { error "eco: no spill shapes in $path" }
    return $shapes
}

# A lane-local box in the top's coordinates, for the orientations the floorplan uses
proc place_box {inst x1 y1 x2 y2} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    switch [$inst getOrient] {
        R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
        MX { return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
        MY { return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
        R180 { return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
        default { error "eco: lane [$inst getName] has orientation [$inst getOrient]" }
    }
}

# Spill boxes of every lane, by layer name, in the top's coordinates
set spill [read_spill $::env(LANE_SPILL) $dbu]
set boxes [dict create]
foreach inst [lane_instances] {
    foreach shape $spill {
        lassign $shape layer x1 y1 x2 y2
        dict lappend boxes $layer [place_box $inst $x1 $y1 $x2 $y2]
    }
}

# Boxes of a net's wire by layer name, vias by each of their layers
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set result {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] vx vy
            foreach box [$via getBoxes] {
                lappend result [list [[$box getTechLayer] getName] \
                    [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                    [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
        } else {
            lappend result [list [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $result
}

# Signal and clock nets of the top with a wire shape within the reach of a spill shape on
# its layer. The lanes' edge strips bound the search; nets whose wires miss them are skipped.
proc nets_near_spill {boxes reach} {
    set block [ord::get_db_block]
    set strips {}
    foreach inst [lane_instances] {
        set bbox [$inst getBBox]
        foreach y [list [$bbox yMin] [$bbox yMax]] {
            lappend strips [list [expr {[$bbox xMin] - $reach}] [expr {$y - 4 * $reach}] \
                [expr {[$bbox xMax] + $reach}] [expr {$y + 4 * $reach}]]
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set bbox [$wire getBBox]
        if {$bbox eq "NULL"} { continue }
        set crosses 0
        foreach strip $strips {
            lassign $strip sx1 sy1 sx2 sy2
            if {[$bbox xMax] >= $sx1 && [$bbox xMin] <= $sx2 && [$bbox yMax] >= $sy1 && [$bbox yMin] <= $sy2} {
                set crosses 1
                break
            }
        }
        if {!$crosses} { continue }
        set near 0
        foreach wbox [wire_boxes $net] {
            lassign $wbox layer wx1 wy1 wx2 wy2
            if {![dict exists $boxes $layer]} { continue }
            foreach sbox [dict get $boxes $layer] {
                lassign $sbox x1 y1 x2 y2
                if {$wx2 > $x1 - $reach && $wx1 < $x2 + $reach && $wy2 > $y1 - $reach && $wy1 < $y2 + $reach} {
                    set near 1
                    utl::report "eco: [$net getName] $layer ([microns $wx1], [microns $wy1]) ([microns $wx2], [microns $wy2]) near ([microns $x1], [microns $y1]) ([microns $x2], [microns $y2])"
                    break
                }
            }
            if {$near} { break }
        }
        if {$near} { lappend found $net }
    }
    return $found
}

set before [nets_near_spill $boxes $reach]
utl::report "eco: [llength $before] nets of the top within [microns $reach] um of a lane's spill shape"

# Obstructions for the spill shapes
set obstructions {}
dict for {layer list} $boxes {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "eco: no layer $layer in the technology" }
    foreach box $list {
        lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$box]
    }
}
utl::report "eco: [llength $obstructions] obstructions from [llength $spill] spill shapes a lane"

# Constraints and layers for the router
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_top_layers

if {[llength $before] > 0} {
    foreach net $before {
        odb::dbWire_destroy [$net getWire]
    }
    set violations $::env(RESULTS)/5_3_eco.drc.rpt
    detailed_route -output_drc $violations -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
}

# Every rerouted net has a wire, and the router, which checked the spacing to the
# obstructions, left no violation. Nets still within the reach are listed: routed with the
# obstructions in place, they keep at least the spacing that the technology asks.
foreach net $before {
    if {[$net getWire] eq "NULL"} { error "eco: [$net getName] has no wire after routing" }
}
if {[llength $before] > 0} {
    if {![file exists $violations]} { error "eco: the router wrote no violation report" }
    if {[file size $violations] > 0} { error "eco: the router left violations, see $violations" }
}
set after [nets_near_spill $boxes $reach]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
utl::report "eco: rerouted [llength $before] nets with no violation; [llength $after] nets within [microns $reach] um of a spill shape after routing"

# Threshold swaps, same footprint and pins. Flat timing across the hierarchy read -0.3 ps
# at SS on egr_grant[1] to u_egress.g_lane[7].read_ptr_q[1], whose first buffer (RVT,
# 16.6 fF, 77 ps) is slow; its port budget counts from a mean clock arrival that takes in
# the lanes' registers, 7 ps later than on the lane views.
set swaps {
    rebuffer16 BUFx2_ASAP7_75t_SL
}
foreach {name cell} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $cell]
    if {$new eq "NULL"} { error "eco: no cell $cell" }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "eco: $cell does not fit the footprint of [$old getName]"
    }
    if {![$inst swapMaster $new]} { error "eco: $name could not take $cell" }
    utl::report "eco: $name [$old getName] -> $cell"
}

# Timing on extracted wires
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
set spef $::env(RESULTS)/5_3_eco.spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc_strict $::env(SDC_FUNC)
report_corners 5_3_eco
save_stage 5_3_eco
