# A copy of a placed link_port database and its chain list, broken for check_targets.tcl to fail on

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Cell in the notch
set inst [lindex [$block getInsts] 0]
$inst setLocation [expr {[$die xMax] - 5000}] 5000

# No M3 obstruction
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Pins moved to the place of another
proc swap_pins {block first second} {
    set pins {}
    foreach name [list $first $second] {
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        lappend pins [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
    }
    lassign $pins one two
    odb::dbBox_create [lindex $one 0] {*}[lrange $two 1 end]
    odb::dbBox_create [lindex $two 0] {*}[lrange $one 1 end]
}
swap_pins $block phy_rx_clk_2 phy_rx_clk_5
swap_pins $block send_valid recv_valid

write_db $::env(BROKEN_ODB)

# Chain list: the first flop of chain 3 dropped, and the first of chain 4 listed in chain 5 too
set in [open $::env(SCAN_CHAIN_LIST)]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set out [open $::env(BROKEN_CHAIN_LIST) w]
set chain -1
set first 0
foreach line $lines {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        set first 1
        puts $out $line
        continue
    }
    if {$first && $chain == 3} {
        set first 0
        continue
    }
    if {$first && $chain == 4} {
        set repeated $line
    }
    if {$first && $chain == 5} {
        puts $out $repeated
    }
    set first 0
    puts $out $line
}
close $out
