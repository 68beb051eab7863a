# link_slice pins: each port's PHY pins on the south edge straight under its
# partition's PHY pins, its lclk at the mouth of its channel, its reset and
# scan pins on the north edge above its partition's control pins, and the
# host bus, hclk and test pins along the rest of the north edge

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_layer [[[ord::get_db] getTech] findLayer $::env(IO_PLACER_V)]
set pin_width [$pin_layer getWidth]
set pin_depth [expr {4 * $pin_width}]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports -quiet $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Partitions by port number
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "link_port" && [regexp {u_port(\d)$} [$inst getName] -> port]} {
        dict set partitions $port $inst
    }
}

# PHY pins, fixed on the partition pins' tracks
set phy_count 0
dict for {port inst} $partitions {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match phy_* $name]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_name port${port}_$name
        place_pin -pin_name $pin_name -layer $::env(IO_PLACER_V) \
            -location [list [microns $x] [microns [expr {[$die yMin] + $pin_depth / 2}]]] \
            -pin_size [list [microns $pin_width] [microns $pin_depth]]
        # Straight through to the partition: no port buffer or repair buffer
        # would find a row under the partition
        [[$block findBTerm $pin_name] getNet] setDoNotTouch 1
        incr phy_count
    }
}
puts "link_slice pins: $phy_count PHY pins under the partitions"

# Channel mouths: ports 0 to 2 use the channel east of their partition, port 3
# shares the one west of it. The notch takes the rest of the south edge.
set edge_margin [ord::microns_to_dbu 0.5]
dict for {port inst} $partitions {
    if {$port < 3} {
        set west [[$inst getBBox] xMax]
        set east [[[dict get $partitions [expr {$port + 1}]] getBBox] xMin]
    } else {
        set west [[[dict get $partitions 2] getBBox] xMax]
        set east [[$inst getBBox] xMin]
    }
    set_io_pin_constraint -region bottom:[microns [expr {$west + $edge_margin}]]-[microns [expr {$east - $edge_margin}]] -pin_names [port_names port${port}_lclk]
}

# North edge. A port's reset and scan pins stand over the middle fifth of its
# partition, where its control pins are: up a channel they would need repair
# buffers, which the channel fences keep out.
dict for {port inst} $partitions {
    set box [$inst getBBox]
    set west [expr {[$box xMin] + 2 * [$box getDX] / 5}]
    set east [expr {[$box xMin] + 3 * [$box getDX] / 5}]
    set names [port_names [list port${port}_rst_n port${port}_scan_in* port${port}_scan_out*]]
    set_io_pin_constraint -region top:[microns $west]-[microns $east] -pin_names $names
}
# hclk over the middle of the strip, where its clock mux and the root of its
# tree stand. Placed freely along the edge it once landed 123 um from the mux,
# and hclk then took 404 to 452 ps from its pin at SS, against 262 to 315 ps
# with the pin over the mux.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set hclk_span [ord::microns_to_dbu 2.0]
set_io_pin_constraint -region top:[microns [expr {$middle - $hclk_span}]]-[microns [expr {$middle + $hclk_span}]] -pin_names hclk

set north [port_names {host_* scan_clk scan_enable test_mode scan_in* scan_out*}]
set_io_pin_constraint -region top:* -pin_names $north
