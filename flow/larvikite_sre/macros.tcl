# Lane placement: u_lane0 to u_lane3 in the south row (R0), u_lane4 to u_lane7 in the north
# row (MX), so that every lane's pin edge, its own north edge, faces the band. Lane l and
# lane l+4 share column l. Sourced by floorplan.tcl.

# Lane pins on the top's tracks
# Each pin layer contributes {origin step offset}: the lane's pins lie on its own tracks, so
# one offset per layer brings them all onto the top's tracks.
proc lane_pin_alignment {master} {
    set rules {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[$layer getDirection] ne "VERTICAL"} { error "macros: lane pin [$mterm getName] on [$layer getName] is not upright" }
                lassign [track_pattern [$layer getName]] origin step
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
                dict set rules [list $origin $step [expr {$center % $step}]] 1
            }
        }
    }
    if {[dict size $rules] > [llength [lsort -unique [lmap rule [dict keys $rules] { lrange $rule 0 1 }]]]} {
        error "macros: the lane's pins of one layer lie on more than one track offset"
    }
    return [dict keys $rules]
}

# The least x from start at which every lane pin is on a track
proc aligned_x {start rules period} {
    for {set x $start} {$x < $start + $period} {incr x} {
        set fits 1
        foreach rule $rules {
            lassign $rule origin step offset
            if {($x + $offset - $origin) % $step} { set fits 0; break }
        }
        if {$fits} { return $x }
    }
    error "macros: no x near $start puts the lane pins on tracks"
}

set alignment [lane_pin_alignment $lane_cell]
set column_x [aligned_x $edge_margin $alignment $track_period]
set channel [expr {$max_channel - ($lane_width + $max_channel) % $track_period}]

# Rows of the two lane rows, on the cell row grid
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set south_y [expr {[$core yMin] + (($edge_margin - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set north_y [expr {[$core yMin] + (($die_height - $edge_margin - $lane_height - [$core yMin]) / $row_height) * $row_height}]

foreach lane [lane_instances] {
    regexp {([0-9]+)$} [$lane getName] -> index
    set column [expr {$index in $south_row ? [lsearch $south_row $index] : [lsearch $north_row $index]}]
    set x [expr {$column_x + $column * ($lane_width + $channel)}]
    if {$index in $south_row} {
        set y $south_y
        set orientation R0
    } else {
        set y $north_y
        set orientation MX
    }
    place_macro -macro_name [$lane getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
    $lane setPlacementStatus FIRM
}

# Check the outcome against the rules above
set east_margin [expr {$die_width - ($column_x + 4 * $lane_width + 3 * $channel)}]
if {$east_margin < $edge_margin || $channel > $max_channel} { error "macros: lanes leave the margins" }
foreach lane [lane_instances] {
    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        lassign [track_pattern [[$shape getTechLayer] getName]] origin step
        if {(([$box xMin] + [$box xMax]) / 2 - $origin) % $step} { error "macros: [$lane getName]/[[$iterm getMTerm] getName] is off its track" }
    }
}
set band_bottom [expr {$south_y + $lane_height}]
set band_top $north_y
puts [format "macros: lanes at x %.3f + n * %.3f um, channel %.3f um, rows at y %.3f and %.3f um, band %.3f um high" \
    [microns $column_x] [microns [expr {$lane_width + $channel}]] [microns $channel] \
    [microns $south_y] [microns $north_y] [microns [expr {$band_top - $band_bottom}]]]
