# Bump array over the whole die: each rail's bumps on a 50 um pitch, the other rail's
# offset by 25 um in both directions, centred on the die. Sourced by pdn.tcl and by the IR
# map, so the M9 straps and the feed points follow the same array; sizes in settings.tcl.

# Bump centres {net x y} in microns. On the 25 um lattice VDD takes the sites whose column
# and row are both even, VSS those whose column and row are both odd.
proc bump_sites {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    if {abs($::bump_pitch - 2 * $::bump_offset) > 1e-6} { error "bumps: the other rail must sit halfway between" }
    set step $::bump_offset
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set columns [expr {int(floor(($width - $::bump_pad) / $step)) + 1}]
    set rows [expr {int(floor(($height - $::bump_pad) / $step)) + 1}]
    set x0 [expr {round(($width - ($columns - 1) * $step) / 2 * $dbu) / double($dbu)}]
    set y0 [expr {round(($height - ($rows - 1) * $step) / 2 * $dbu) / double($dbu)}]
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row [expr {$column % 2}]} {$row < $rows} {incr row 2} {
            set net [expr {$column % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$x0 + $column * $step}] [expr {$y0 + $row * $step}]]
        }
    }
    return $sites
}

# x of the first bump column, the one of VDD
proc bump_first_column {} {
    return [lindex [lindex [bump_sites] 0] 1]
}

# Feed points: on each M9 strap under a bump, points along it within the pad
proc bump_feed_points {net} {
    set points {}
    foreach site [bump_sites] {
        lassign $site site_net x y
        if {$site_net ne $net} continue
        foreach dx $::bump_strap_offsets {
            foreach dy $::bump_point_offsets {
                lappend points [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return $points
}
