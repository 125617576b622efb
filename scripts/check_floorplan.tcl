# Holds a placed lane to its floorplan and scan settings: outline and utilization,
# SRAM stacks and keep-outs, pin sides and order, supply pins, routing layers and chains.
# Reads DB, SETTINGS and, for a test case, CASE (a script that edits the design first).
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(DB)
source $::env(SETTINGS)
source $::env(FLOW_DIR)/lib/scan.tcl
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc um {value} { expr {$value / $::dbu} }

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
# The core is the die less one row at the north and the south edge, so that no rail or
# via stack on a row's edge reaches past the outline
set row [expr {round(0.270 * $dbu)}]
if {[$die xMin] != [$core xMin] || [$die yMin] + $row != [$core yMin] || [$die xMax] != [$core xMax] || [$die yMax] - $row != [$core yMax]} {
    fault "outline: the core is not the die less one row at the north and the south edge"
}
if {abs($height / $width - $aspect) > 0.01 * $aspect} {
    fault [format "outline: %.2f x %.2f um is not %.2f high for 1 wide" $width $height $aspect]
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set used [expr {$area / ($width * $height)}]
if {$used < $utilization - 0.01 || $used > $utilization + 0.05} {
    fault [format "utilization: %.1f%% against %.0f%% (1 point under, 5 over for repair)" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# SRAM stacks: three stacks of two against the core's south edge, at both short edges and in
# the middle; pins face the logic strips, never the die edge.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram_master} continue; set inst }]
if {[llength $srams] != $sram_count} { fault "macros: [llength $srams] $sram_master, $sram_count planned" }
set columns {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set x [um [$box xMin]]
    set orientation [$inst getOrient]
    dict lappend columns [format %.3f $x] [list $name [um [$box yMin]] $orientation [um [$box xMax]]]
    set pins_west [expr {$orientation eq "R0"}]
    if {$orientation ni {R0 MY}} { fault "macros: $name is $orientation" }
    if {($pins_west && $x <= 0.0) || (!$pins_west && [um [$box xMax]] >= $width)} {
        fault "macros: $name faces its pins to the die edge"
    }
}
set xs [lsort -real [dict keys $columns]]
if {[llength $xs] != 3} { fault "macros: [llength $xs] stacks, three planned" }
foreach x $xs {
    set stack [lsort -real -index 1 [dict get $columns $x]]
    if {[llength $stack] != 2 || [lindex $stack 0 1] < [um [$core yMin]] || [lindex $stack 0 1] - [um [$core yMin]] >= 0.048} { fault "macros: the stack at x $x is not two SRAMs on the core's south edge" }
}
if {[llength $xs] == 3} {
    set east_end [lindex [dict get $columns [lindex $xs 2]] 0 3]
    if {[lindex $xs 0] != 0.0 || abs($east_end - $width) > 0.06} { fault "macros: the outer stacks are not flush with the short edges" }
}

# Keep-outs: no cell nearer an SRAM than the row halo
foreach inst $srams {
    set box [$inst getBBox]
    set xl [expr {[um [$box xMin]] - $keepout_x}]
    set xh [expr {[um [$box xMax]] + $keepout_x}]
    set yh [expr {[um [$box yMax]] + $keepout_y}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "NONE"} continue
        set cbox [$cell getBBox]
        if {[um [$cbox xMax]] > $xl + 1e-3 && [um [$cbox xMin]] < $xh - 1e-3 && [um [$cbox yMin]] < $yh - 1e-3} {
            fault "keep-out: [$cell getName] lies within the halo of [$inst getName]"
            break
        }
    }
}

# Pins: signals on the planned edge and layers, interfaces in order from west to east
set group_span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "pins: $name is not placed"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne $grid_pin_layer} { fault "pins: supply $name has a pin on [[$shape getTechLayer] getName]" }
            }
        }
        continue
    }
    set on_edge [dict get {top yMax bottom yMin left xMin right xMax} $pin_edge]
    if {[$box $on_edge] != [$die $on_edge]} { fault "pins: $name is not on the $pin_edge edge" }
    if {$layer ni $pin_layers} { fault "pins: $name is on $layer" }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set index 0
    foreach patterns $pin_groups {
        if {[lsearch -glob [lmap pattern $patterns { string match $pattern $name }] 1] >= 0} break
        incr index
    }
    if {$index == [llength $pin_groups]} { fault "pins: $name is in no interface"; continue }
    dict lappend group_span $index $x
}
for {set index 1} {$index < [llength $pin_groups]} {incr index} {
    if {![dict exists $group_span $index] || ![dict exists $group_span [expr {$index - 1}]]} continue
    set west_end [tcl::mathfunc::max {*}[dict get $group_span [expr {$index - 1}]]]
    set east_start [tcl::mathfunc::min {*}[dict get $group_span $index]]
    if {$west_end > $east_start} { fault "pins: interface $index starts west of interface [expr {$index - 1}]" }
}

# Routing layers
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
if {[$block getMinRoutingLayer] != [[$tech findLayer $lowest] getRoutingLevel] || [$block getMaxRoutingLayer] != [[$tech findLayer $highest] getRoutingLevel]} {
    fault "layers: signals route on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $signal_layers"
}
set top_level [[$tech findLayer $grid_pin_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { fault "layers: [$net getName] has a special wire on [$layer getName]"; break }
        }
    }
}

# Scan: chains traced from each scan_in through SI pins to its scan_out. Repair builds
# its trees of buffers and of inverter pairs, so both are passed through.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[loads_through_buffers [$out getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}
set flops [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
set chained [dict create]
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set port [$bterm getName]
    set net [$bterm getNet]
    set length 0
    set order {}
    while {1} {
        set next [loads_through_buffers $net]
        set si [lmap item $next { if {[string match *BTerm* $item] || [[$item getMTerm] getName] ne "SI"} continue; set item }]
        set out [lmap item $next { if {![string match *BTerm* $item]} continue; $item getName }]
        if {[llength $si] == 1} {
            set inst [[lindex $si 0] getInst]
            if {[dict exists $chained [$inst getName]]} { fault "scan: [$inst getName] is on two chains"; break }
            dict set chained [$inst getName] $port
            lappend order $inst
            incr length
            set net [[$inst findITerm QN] getNet]
            continue
        }
        if {[llength $si] > 1} { fault "scan: the chain from $port forks at [$net getName]" }
        if {[llength $out] != 1 || [lindex $out 0] ne [string map {scan_in scan_out} $port]} { fault "scan: the chain from $port ends at [join $out {, }]" }
        break
    }
    lappend lengths $length
    # A synchronizer's first stage is followed by its second stage, and never ends a chain.
    foreach inst $order next [lrange $order 1 end] {
        if {![scan_is_crossing_capture $inst $scan_clock]} continue
        if {$next eq ""} {
            fault "scan: the chain from $port ends on synchronizer stage [$inst getName]"
        } elseif {$next ne [scan_second_stage $inst $scan_clock]} {
            fault "scan: synchronizer stage [$inst getName] is followed by [$next getName]"
        }
    }
}
if {[llength $lengths] != $scan_chains} { fault "scan: [llength $lengths] chains, $scan_chains planned" }
if {[dict size $chained] != [llength $flops]} { fault "scan: [expr {[llength $flops] - [dict size $chained]}] scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + 0.01 * [tcl::mathfunc::max {*}$lengths]} {
    fault "scan: chain lengths [join $lengths {, }] are not balanced"
}
set enabled [lmap item [loads_through_buffers [[$block findBTerm $scan_enable] getNet]] {
    if {[string match *BTerm* $item]} continue; [$item getInst] getName
}]
set enabled [lsort -unique $enabled]
set gates [lmap inst [$block getInsts] { if {![string match ICG* [[$inst getMaster] getName]]} continue; set inst }]
if {[llength $enabled] != [llength $flops] + [llength $gates]} {
    fault "scan: $scan_enable reaches [llength $enabled] cells, not the [llength $flops] scan flops and [llength $gates] clock gates"
}

puts [format "check_floorplan: %.2f x %.2f um, %.1f%% used, %d SRAMs, %d pins, chains %s, %d faults" \
    $width $height [expr {100 * $used}] [llength $srams] [llength [$block getBTerms]] [join $lengths /] [llength $faults]]
if {[llength $faults]} { exit 1 }
