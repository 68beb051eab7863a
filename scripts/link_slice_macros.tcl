# link_slice macros: the partitions in a row on the south edge of the core,
# their SRAMs behind them as facing pairs, the channels between the
# partitions fenced for the lclk roots, and each port's own top logic held
# over its column for global placement

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Partitions, unrotated, flush with the core's south, west and east edges
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "link_port" && [regexp {u_port(\d)$} [$inst getName] -> port]} {
        dict set partitions $port $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        if {![regexp {g_port\W*(\d)\W.*u_(receive|send)\W+u_(even|odd)\W} [$inst getName] -> port side word]} {
            error "link_slice macros: SRAM [$inst getName] belongs to no port buffer"
        }
        dict set srams $port $side $word $inst
    }
}
if {[dict size $partitions] != 4 || [llength [dict keys $srams]] != 4} {
    error "link_slice macros: expected 4 partitions and 4 ports of SRAMs"
}

set port_master [$db findMaster link_port]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set channel [expr {([$core dx] - 4 * $port_width) / 3}]
dict for {port inst} $partitions {
    place_fixed $inst [expr {[$core xMin] + $port * ($port_width + $channel)}] [$core yMin] R0
}

# SRAMs. Every pin is on the west edge, so each pair faces across the gap
# that holds its buffer logic, the west one mirrored. The receive pair stands
# behind the partition's receive pins, the send pair behind its send pins, and
# the pairs meet back to back. A column takes half of each channel beside it.
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [$sram_master getWidth]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set strip_bottom [expr {[$core yMin] + $port_height}]
dict for {port inst} $partitions {
    set column_west [[$inst getBBox] xMin]
    set column_east [[$inst getBBox] xMax]
    if {$port > 0} {
        set column_west [expr {$column_west - $channel / 2}]
    }
    if {$port < 3} {
        set column_east [expr {$column_east + $channel / 2}]
    }
    set gap [expr {($column_east - $column_west - 4 * $sram_width) / 2 / $site_width * $site_width}]
    set middle [expr {$column_west + 2 * $sram_width + $gap}]
    place_fixed [dict get $srams $port receive even] $column_west $strip_bottom MY
    place_fixed [dict get $srams $port receive odd] [expr {$middle - $sram_width}] $strip_bottom R0
    place_fixed [dict get $srams $port send even] $middle $strip_bottom MY
    place_fixed [dict get $srams $port send odd] [expr {$column_east - $sram_width}] $strip_bottom R0
    puts "link_slice macros: port $port SRAM gaps [microns $gap] and [microns [expr {$column_east - $sram_width - $middle - $sram_width}]] um"
}

# SRAM pins against the tracks. The pins are 24 nm squares on M4, at
# multiples of 48 nm from the master's origin and centred 12 nm above them.
# Straight on the partitions they stood 6 nm off the M4 tracks, so every wire
# to a pin made a jog, and the first passes of detailed routing left about
# 17,000 markers in the pin fields (non-rectangular M4, M4 and M5 end-of-line
# and spacing). At one SRAM the first pass also found no path for five pins
# (DRT-0255). Replayed with the same guides, it found every path with an M5
# track 4 nm outside the pin edge, and failed at the eleven other offsets
# tried within one pitch. Each SRAM therefore moves up by less than two M4
# pitches, and by less than one M5 pitch into its pin gap, away from the SRAM
# that it stands back to back with, where the rows' 2 um halo leaves room.
# The move is made here, so that rows, taps and the grid are built around
# the final position.
set m5_grid [lindex [$block getTrackGrids] [lsearch -exact [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}] M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set m4_grid [lindex [$block getTrackGrids] [lsearch -exact [lmap grid [$block getTrackGrids] {[$grid getTechLayer] getName}] M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set pin_gap [ord::microns_to_dbu 0.004]
set pin_center [ord::microns_to_dbu 0.012]
dict for {port sides} $srams {
    dict for {side words} $sides {
        dict for {word inst} $words {
            lassign [$inst getLocation] x y
            # The master's pins are on its west edge, so east once mirrored
            if {[$inst getOrient] eq "MY"} {
                set edge [expr {$x + [$sram_master getWidth]}]
                set x [expr {$x + (-$pin_gap - ($edge - $m5_origin)) % $m5_pitch}]
            } else {
                set x [expr {$x - ($x - $m5_origin - $pin_gap) % $m5_pitch}]
            }
            set y [expr {$y + ($m4_origin - $y - $pin_center) % $m4_pitch}]
            # At least SLICE_SRAM_GAP_MIN above the partition's edge: the
            # 151.74 um partition left 12 nm there, and the wires to each
            # SRAM's lowest pins broke M4 spacing to the partition's
            # obstruction (19 markers in the fourth top); 42 nm routed clean
            if {$y - $strip_bottom < [ord::microns_to_dbu $::env(SLICE_SRAM_GAP_MIN)]} {
                incr y $m4_pitch
            }
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
    }
}

# Rows: cut around the macros before the taps go in. cut_rows left eight rows
# inside u_port0, under the gap between two SRAM halos, so rows that still
# fall within a macro's halo are removed.
set row_halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set row_halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set keep_out [$inst getBBox]
    set west [expr {[$keep_out xMin] - $row_halo_x}]
    set south [expr {[$keep_out yMin] - $row_halo_y}]
    set east [expr {[$keep_out xMax] + $row_halo_x}]
    set north [expr {[$keep_out yMax] + $row_halo_y}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $west || [$box xMin] >= $east || [$box yMax] <= $south || [$box yMin] >= $north} {
            continue
        }
        if {[$box xMin] < $west || [$box xMax] > $east} {
            error "link_slice macros: row [$row getName] runs partly into [$inst getName]"
        }
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "link_slice macros: $removed rows left by cut_rows within a macro's halo removed"

# Channels: routing and the lclk roots only. Ports 0 to 2 take the channel
# east of their partition, port 3 shares the one west of it.
set lclk_roots {}
foreach inst [$block getInsts] {
    if {[regexp {g_port\W*(\d)\W.*u_lclk_mux\W} [$inst getName] -> port]} {
        dict lappend lclk_roots [expr {min($port, 2)}] $inst
    }
}
foreach channel_index {0 1 2} {
    set west [[[dict get $partitions $channel_index] getBBox] xMax]
    set east [[[dict get $partitions [expr {$channel_index + 1}]] getBBox] xMin]
    set region [odb::dbRegion_create $block channel_$channel_index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west [$core yMin] $east $strip_bottom
    set group [odb::dbGroup_create $region channel_$channel_index]
    foreach inst [dict get $lclk_roots $channel_index] {
        $group addInst $inst
    }
    puts "link_slice macros: channel $channel_index holds [llength [dict get $lclk_roots $channel_index]] lclk root cells"
}

# Port regions. Placed freely, each port's split, merge and buffer logic
# spread along the whole strip: the second top placed port 0's down split
# 90% between 160 and 290 um, while its send SRAMs stand between 45 and
# 88 um, and the split's select register reached the SRAMs' write data
# through 200 um of wire (setup -356 ps at SS after routing). Each port's
# cells (g_port[p]) are held over the column of its partition and SRAMs, up
# to SLICE_PORT_RESERVE below the core's north edge, where the host logic
# that serves all four ports stands with the north pins. The regions shape
# global placement only: link_slice_post_place.tcl takes them off after it,
# so that legalization and later repair buffers are free. The port's four
# SRAMs are members too: with them outside the groups the placer saw no
# fixed cell in a region (GPL-0008), put 6,079 cells (892 um2) over the
# SRAMs, and legalization packed them into the SRAM gaps, where detailed
# routing then found 35,925 markers in its first pass.
set port_top [expr {[$core yMax] - [ord::microns_to_dbu $::env(SLICE_PORT_RESERVE)]}]
dict for {port inst} $partitions {
    set west [expr {$port == 0 ? [$core xMin] : [[$inst getBBox] xMin] - $channel / 2}]
    set east [expr {$port == 3 ? [$core xMax] : [[$inst getBBox] xMax] + $channel / 2}]
    set region [odb::dbRegion_create $block port_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $strip_bottom $east $port_top
    set group [odb::dbGroup_create $region port_$port]
    set members 0
    foreach cell [$block getInsts] {
        set name [string map {\\ {}} [$cell getName]]
        if {[string first "g_port\[$port\]." $name] == 0 && [$cell getGroup] eq "NULL"} {
            $group addInst $cell
            incr members
        }
    }
    puts "link_slice macros: port $port region [microns $west] to [microns $east] um, [microns $strip_bottom] to [microns $port_top] um, $members cells"
}
