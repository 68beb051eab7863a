# SRAM pins against the tracks. The pins are 24 nm squares on M4, at
# multiples of 48 nm from the master's origin and centred 12 nm above them.
# Straight on the partitions they stood 6 nm off the M4 tracks, so every wire
# to a pin made a jog, and the first passes of detailed routing left about
# 17,000 markers in the pin fields (non-rectangular M4, M4 and M5 end-of-line
# and spacing). At one SRAM the first pass also found no path for five pins
# (DRT-0255). Replayed with the same guides, it found every path with an M5
# track 4 nm outside the pin edge, and failed at the eleven other offsets
# tried within one pitch. Each SRAM therefore moves up by less than one M4
# pitch, and by less than one M5 pitch into its pin gap, away from the SRAM
# that it stands back to back with, where the rows' 2 um halo leaves room.
#
# The move comes after global placement, and the grid is built again around
# the moved SRAMs. Made before it, with the rows cut around the moved SRAMs,
# the placer diverged in every mode and left cells over an SRAM.
set block [ord::get_db_block]
set m5_grid [lindex [$block getTrackGrids] [lsearch -exact [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}] M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set m4_grid [lindex [$block getTrackGrids] [lsearch -exact [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}] M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set pin_gap [ord::microns_to_dbu 0.004]
set pin_center [ord::microns_to_dbu 0.012]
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
    set target_y [expr {$y + ($m4_origin - $y - $pin_center) % $m4_pitch}]
    if {$target != $x || $target_y != $y} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $target $target_y
        $inst setPlacementStatus $status
        incr moved
    }
}
puts "link_slice SRAM align: $moved of 16 SRAMs moved onto the M4 and M5 tracks"

# Grid around the moved SRAMs
pdngen -ripup
pdngen -reset
source $::env(PROJECT_DIR)/scripts/link_slice_pdn.tcl
pdngen
