# SRAM pin edges against the M5 tracks. The pins are 24 nm squares on the
# SRAM's edge. At one SRAM, detailed routing's first pass found no path for
# five of them (DRT-0255). Replayed with the same guides, it found every path
# with an M5 track 4 nm outside the pin edge, and failed at the eleven other
# offsets tried within one pitch. Each SRAM therefore moves by less than one
# pitch into its pin gap, away from the SRAM that it stands back to back with,
# where the rows' 2 um halo leaves room. The move comes after global
# placement: made before it, with the rows cut around the moved SRAMs, the
# placer diverged in every mode and left cells over an SRAM.
set block [ord::get_db_block]
set m5_grid [lindex [$block getTrackGrids] [lsearch -exact [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}] M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set pin_gap [ord::microns_to_dbu 0.004]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_128x64"} {
        continue
    }
    lassign [$inst getLocation] x y

    # The master's pins are on its west edge, so east once mirrored
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {$x + [$master getWidth]}]
        set target [expr {$x + (-$pin_gap - ($edge - $m5_origin)) % $m5_pitch}]
    } else {
        set target [expr {$x - ($x - $m5_origin - $pin_gap) % $m5_pitch}]
    }
    if {$target != $x} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $target $y
        $inst setPlacementStatus $status
        incr moved
    }
}
puts "link_slice SRAM align: $moved of 16 SRAMs moved onto the M5 track offset"
