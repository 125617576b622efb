# Stage results: database, DEF and netlist of each stage in the level's build folder

proc save_stage {name} {
    set folder $::env(RESULTS)
    write_db $folder/$name.odb
    write_def $folder/$name.def
    write_verilog $folder/$name.v
}

# A copy of the netlist without the scan outputs, for the equivalence check in
# functional mode. It edits the database, so it comes after the stage is saved.
proc save_functional_netlist {name ports} {
    set block [ord::get_db_block]
    foreach pattern $ports {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set net [$bterm getNet]
            if {$net ne "NULL"} { $net setDoNotTouch 0 }
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells {TAPCELL*} $::env(RESULTS)/$name.func.v
}

proc load_stage {name} {
    read_db $::env(RESULTS)/$name.odb
}

# Setup slack summary of a stage, kept beside its database
proc report_stage {name} {
    set file $::env(RESULTS)/$name.timing.rpt
    report_worst_slack -max > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $name $worst $total]
}

# The clock gate ahead of a register, through the buffers of the clock tree, or ""
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Cell counts, threshold and clock-gate shares and utilization, kept as name value lines
proc report_figures {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set taps 0
    set slvt 0
    set flops 0
    set gated 0
    set gates 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set master_name [$master getName]
        if {[string match FILLER* $master_name]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $master_name] || [string match DECAP* $master_name]} {
            incr taps
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master_name]} { incr slvt }
        if {[string match ICG* $master_name]} { incr gates; continue }
        if {![$master isSequential]} continue
        incr flops
        if {[clock_gate_of $inst] ne ""} { incr gated }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set figures [list \
        cells $cells \
        registers $flops \
        clock_gates $gates \
        gated_pct [format %.1f [expr {$flops ? 100.0 * $gated / $flops : 0}]] \
        slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
        taps_and_endcaps $taps \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        core_um [format "%.3f_x_%.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        worst_setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        total_negative_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
    set channel [open $::env(RESULTS)/$name.figures w]
    foreach {key value} $figures {
        puts $channel "$key $value"
        puts "$name: $key $value"
    }
    close $channel
}

# Setup and hold at each loaded corner, with the clock's skew and latency, kept beside
# the stage's database
proc report_corners {name} {
    set file $::env(RESULTS)/$name.corners.rpt
    set channel [open $file w]
    close $channel
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set summary [format "%s %s: worst setup %.1f ps, total %.1f ps, worst hold %.1f ps" $name $corner $setup $tns $hold]
        puts $summary
        set channel [open $file a]
        puts $channel $summary
        close $channel
        report_clock_latency -scenes $corner >> $file
        report_clock_skew -scenes $corner >> $file
        report_clock_skew -hold -scenes $corner >> $file
        report_checks -scenes $corner -path_delay max -group_path_count 10 -format end >> $file
        report_checks -scenes $corner -path_delay min -group_path_count 10 -format end >> $file
        report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} >> $file
        report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
