# Damages a placed lane in each way that check_floorplan must catch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A wider outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 20 * $dbu}] [$die yMax]]

# The west stack turned so its pins face the die edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[[$inst getBBox] xMin] == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# A cell dropped against an SRAM's pin side
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} { $inst setLocation [expr {40 * $dbu}] [expr {10 * $dbu}]; break }
}

# A pin moved to the south edge
set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {120 * $dbu}] 0 [expr {120 * $dbu + 24}] 200

# Signals allowed up to M7
$block setMaxRoutingLayer 7

# Two flops swapped out of their chains
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm SI] disconnect
    if {[incr count] == 2} break
}
