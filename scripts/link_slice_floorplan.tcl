# link_slice die and core: four partitions in a row on the south edge, the
# SRAM strip behind them. Sets DIE_AREA and CORE_AREA before the floorplan.

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

set port_master [$db findMaster link_port]
set sram_master [$db findMaster fakeregfile_128x64]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Partitions move on a grid of sites and M5 tracks, so that their pins stay on track
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set track_pitch [[$tech findLayer M5] getPitch]
set step [expr {$site_width * $track_pitch / [gcd $site_width $track_pitch]}]

set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set channel [expr {int($::env(SLICE_CHANNEL_MAX) * $dbu) / $step * $step}]
set margin_x [expr {2 * $step}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {4 * $port_width + 3 * $channel}]

# Own cell area, with every flop at the size of its scan twin
set own_area 0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $sram_master} {
        incr sram_count
        continue
    }
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight]}]
}

# Strip: the SRAM height plus host rows, enough for the target utilization
set sram_area [expr {double([$sram_master getWidth]) * [$sram_master getHeight]}]
set free_area [expr {$own_area * 100.0 / $::env(SLICE_UTILIZATION)}]
set strip_height [expr {($free_area + $sram_count * $sram_area) / $core_width}]
set strip_min [expr {[$sram_master getHeight] + $::env(SLICE_HOST_ROWS_MIN) * $row_height}]
set strip_height [expr {max($strip_height, $strip_min)}]
set strip_height [expr {int(ceil($strip_height / $row_height)) * $row_height}]

set core_height [expr {$port_height + $strip_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

proc microns {value} {
    return [format %.3f [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}
set ::env(DIE_AREA) [list 0 0 [microns $die_width] [microns $die_height]]
set ::env(CORE_AREA) [list [microns $margin_x] [microns $margin_y] [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]

puts "link_slice floorplan: partition [microns $port_width] x [microns $port_height] um, channels [microns $channel] um"
puts "link_slice floorplan: own cells [format %.0f [expr {$own_area / $dbu / $dbu}]] um2 with scan flops, $sram_count SRAMs"
puts "link_slice floorplan: strip [microns $strip_height] um high, [format %.1f [expr {($strip_height - [$sram_master getHeight]) / double($row_height)}]] host rows"
puts "link_slice floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
