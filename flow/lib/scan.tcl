# Full scan by database edits: flops swapped for their scan twins after the floorplan,
# chains stitched by location after the first global placement.

# The scan twin of a plain rising-edge flop, keeping drive and threshold
proc scan_master_of {master_name} {
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} { return "" }
    return [[ord::get_db] findMaster SDFHx${drive}_$suffix]
}

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

# Every DFFHQN flop becomes SDFH with SE on the scan enable; inferred clock gates get the
# same enable on SE, so that shift passes every clock edge.
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [net_of_port $enable_port]
    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match ICGx*_ASAP7_75t_* $name]} {
            set se [$inst findITerm SE]
            set old [$se getNet]
            if {$old ne "NULL" && [$old getName] ne [$enable getName]} {
                $se disconnect
                $se connect $enable
                incr gates
            }
            continue
        }
        set twin [scan_master_of $name]
        if {$twin eq ""} { continue }
        if {$twin eq "NULL"} { error "scan: no scan twin of $name" }
        set scan [scan_replace $inst $twin]
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] \
                && ![string match DFFASRHQN* [$master getName]]} {
            error "scan: [$inst getName] ([$master getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped, $gates clock gates enabled by $enable_port"
    return $swapped
}

# The database can't swap masters whose pins differ, so the scan flop is a new instance
# that takes over the name and the nets; register names stay as synthesis wrote them.
proc scan_replace {inst twin} {
    set block [ord::get_db_block]
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    return $scan
}

# The port that clocks a flop, traced back through clock gates, buffers and inverters
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Registers that reach a flop's D pin through at most a few gates
proc scan_source_registers {inst {levels 3}} {
    set found {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} continue
                if {[[$driver getMaster] isSequential]} {
                    lappend found $driver
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

# A synchronizer's first stage: a flop whose data comes from a register of another clock
proc scan_is_crossing_capture {inst clock} {
    foreach source [scan_source_registers $inst] {
        if {$source eq $inst} continue
        if {[$source findITerm CLK] eq "NULL"} continue
        set root [scan_clock_root $source]
        if {$root ne "" && $root ne $clock} { return 1 }
    }
    return 0
}

# The flop of the same clock that a synchronizer's first stage feeds through at most a
# few gates, or "" if there is none
proc scan_second_stage {inst clock} {
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} { return "" }
    set nets [list $qn]
    for {set level 0} {$level <= 2 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set reader [$iterm getInst]
                if {[string match SDFH* [[$reader getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [scan_clock_root $reader] eq $clock} { return $reader }
                    continue
                }
                foreach output [$reader getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return ""
}

# Stitches the scan flops of one clock into chains, one for each {scan_in scan_out} pair.
# Flops are cut into equal vertical bands, west to east, and each band is walked in
# serpentine rows from the north edge down (from the south up with a negative row
# height). A synchronizer's second stage follows its first in the chain, so the first
# stage feeds that flop alone and never ends a chain. A register that captures held data
# from another clock has no second stage and is an ordinary member. With end_near_out
# each chain is walked the other way round when that ends it nearer its scan_out pin.
proc scan_stitch {clock chain_ports {row_height 10.0} {end_near_out 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    set members {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[scan_clock_root $inst] ne $clock} continue
        lappend members $inst
    }
    set follower [dict create]
    set followers [dict create]
    foreach inst $members {
        if {[dict exists $followers $inst] || ![scan_is_crossing_capture $inst $clock]} continue
        set second [scan_second_stage $inst $clock]
        # A second stage follows one first stage only. Registers that capture held data from
        # another clock can share the flop behind them, and that flop would else stand in
        # the chain once for each of them.
        if {$second eq "" || [dict exists $followers $second] || [dict exists $follower $second]} continue
        dict set follower $inst $second
        dict set followers $second 1
    }
    foreach inst $members {
        if {[dict exists $followers $inst]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set count [llength $chain_ports]
    if {$count == 0 || [llength $flops] < $count} { error "scan: [llength $flops] flops on $clock for $count chains" }
    set flops [lsort -real -index 1 $flops]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set keyed {}
        foreach flop $band {
            lassign $flop inst x y
            set row [expr {-int(floor($y / $row_height))}]
            set along [expr {($row % 2) ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set ordered {}
        foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
            set inst [lindex $entry 0]
            lappend ordered $inst
            if {[dict exists $follower $inst]} { lappend ordered [dict get $follower $inst] }
        }
        lassign [lindex $chain_ports $chain] in_port out_port
        if {$end_near_out && [llength $ordered] > 1} {
            set port_box [[$block findBTerm $out_port] getBBox]
            set first_gap [scan_distance [lindex $ordered 0] $port_box]
            set last_gap [scan_distance [lindex $ordered end] $port_box]
            if {$first_gap < $last_gap} { set ordered [scan_reverse_chain $ordered $follower] }
        }
        set previous [net_of_port $in_port]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [scan_output_net $inst]
        }
        scan_drive_port $out_port $previous
        lappend lengths [llength $ordered]
    }
    puts "scan: $clock chains of [join $lengths {, }] flops, [dict size $follower] synchronizers kept in step"
    return $lengths
}

# Manhattan distance from a flop to a box, in database units
proc scan_distance {inst box} {
    lassign [$inst getLocation] x y
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# A chain in the opposite order, each synchronizer pair kept first stage first
proc scan_reverse_chain {ordered follower} {
    set seconds [dict values $follower]
    set units {}
    foreach inst $ordered {
        if {$inst in $seconds} continue
        set unit [list $inst]
        if {[dict exists $follower $inst]} { lappend unit [dict get $follower $inst] }
        lappend units $unit
    }
    set reversed {}
    foreach unit [lreverse $units] { lappend reversed {*}$unit }
    return $reversed
}

# The QN net of a flop, made if the flop drove nothing
proc scan_output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# Moves a scan output port onto the chain's last net, dropping the tie that drove it
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        $bterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq $port} {
            # The tie still drives other loads. Under the port's name the net would read as
            # the port in a netlist, with the chain's last flop as a second driver.
            $old rename "[regsub -all {[][]} $port _]tie"
        }
    }
    $bterm connect $net
}
