# Checks that stop a stage: constraints, macros and supplies

# Reads an SDC and fails on any name or list in it that matches nothing
proc read_sdc_strict {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|is empty).*$} $log]
    if {[llength $unmatched]} {
        error "constraints: [llength $unmatched] commands in $file match nothing:\n[join $unmatched \n]"
    }
}

# Every endpoint timed, every register clocked, no loop
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} { error "constraints: check_setup is not clean" }
}

# Macros placed, fixed, on the grid, inside the core and clear of one another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
        set box [$inst getBBox]
        set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
        if {$xl % $grid || $yl % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach other $boxes {
            lassign $other other_name oxl oyl oxh oyh
            if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} { lappend faults "$name overlaps $other_name" }
        }
        lappend boxes [list $name $xl $yl $xh $yh]
    }
    if {[llength $faults]} { error "macros: [join $faults {; }]" }
    puts "macros: [llength $boxes] placed legally"
}

# Every supply pin on its net, and each net's grid in one piece. A level fed from bumps
# has no supply ports, so its grid is checked without them.
proc check_supplies {nets {fed_by_ports 1}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            }
        }
    }
    if {$open} { error "supplies: $open supply pins are not connected" }
    foreach net $nets {
        if {$fed_by_ports} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -dont_require_terminals
        }
    }
}
