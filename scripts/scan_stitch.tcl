# Scan stitching by location, after global placement without the pins.
# Each clock tree (the flops behind one clock_mux, gated or not) gets its own
# chains where its size allows. A DLLx1 lockup latch, clocked like the flop
# before it, joins two trees. The first stage of a sync_bits is always followed
# by its own second stage, so that no chain ends on it.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Clock root of a flop: the cell that drives its clock through clock gates and buffers
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                return [[lindex $ports 0] getName]
            }
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops, with each synchronizer's two stages as one unit
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}

set units {}
set paired {}
dict for {name inst} $flops {
    if {![regexp {^(.*)u_first$} $name -> prefix]} {
        continue
    }
    set second_name ${prefix}u_second
    if {![dict exists $flops $second_name]} {
        continue
    }
    set second [dict get $flops $second_name]
    if {[[$inst findITerm QN] getNet] ne [[$second findITerm D] getNet]} {
        continue
    }
    lappend units [list $inst $second]
    lappend paired $name $second_name
}
foreach name $paired {
    dict unset flops $name
}
dict for {name inst} $flops {
    lappend units [list $inst]
}

# Trees and their units
set trees {}
foreach unit $units {
    set root [clock_root [[[lindex $unit 0] findITerm CLK] getNet]]
    dict lappend trees $root $unit
}
set flop_total 0
dict for {root members} $trees {
    foreach unit $members {
        incr flop_total [llength $unit]
    }
}

proc flop_count {members} {
    set count 0
    foreach unit $members {
        incr count [llength $unit]
    }
    return $count
}

# Groups of trees that share chains: a tree of less than half a chain joins the
# smallest other group, behind a lockup latch
set mean_length [expr {double($flop_total) / $chain_count}]
set groups {}
set small {}
dict for {root members} $trees {
    if {[flop_count $members] < $mean_length / 2 && [dict size $trees] > 1} {
        lappend small $root
    } else {
        lappend groups [list $root]
    }
}
if {![llength $groups]} {
    set groups [list [lindex $small 0]]
    set small [lrange $small 1 end]
}
foreach root $small {
    set smallest 0
    for {set g 1} {$g < [llength $groups]} {incr g} {
        set size 0
        foreach member [lindex $groups $g] {
            incr size [flop_count [dict get $trees $member]]
        }
        set smallest_size 0
        foreach member [lindex $groups $smallest] {
            incr smallest_size [flop_count [dict get $trees $member]]
        }
        if {$size < $smallest_size} {
            set smallest $g
        }
    }
    lset groups $smallest [concat [lindex $groups $smallest] [list $root]]
}

# Chains per group: one each, then one more at a time to the group with the longest chains
if {[llength $groups] > $chain_count} {
    error "scan_stitch: [llength $groups] clock tree groups for $chain_count chains"
}
set group_sizes {}
foreach group $groups {
    set size 0
    foreach root $group {
        incr size [flop_count [dict get $trees $root]]
    }
    lappend group_sizes $size
}
set group_chains [lrepeat [llength $groups] 1]
for {set spare [expr {$chain_count - [llength $groups]}]} {$spare > 0} {incr spare -1} {
    set longest 0
    for {set g 1} {$g < [llength $groups]} {incr g} {
        if {double([lindex $group_sizes $g]) / [lindex $group_chains $g] > double([lindex $group_sizes $longest]) / [lindex $group_chains $longest]} {
            set longest $g
        }
    }
    lset group_chains $longest [expr {[lindex $group_chains $longest] + 1}]
}

# Order along a chain: north to south in bands of eight rows, alternating in x
set site [[lindex [$block getRows] 0] getSite]
set band_height [expr {8 * [$site getHeight]}]
proc snake {units band_height} {
    set keyed {}
    foreach unit $units {
        lassign [location [lindex $unit end]] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {-$band}] $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Chains: each group sorted north to south and cut into slices of equal flop count
set chains {}
foreach group $groups size $group_sizes count $group_chains {
    set keyed {}
    foreach root $group {
        foreach unit [dict get $trees $root] {
            lassign [location [lindex $unit end]] x y
            lappend keyed [list $y $unit]
        }
    }
    set sorted {}
    foreach item [lsort -integer -decreasing -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set slice {}
    set taken 0
    set done 0
    foreach unit $sorted {
        lappend slice $unit
        incr taken [llength $unit]
        if {$taken >= round(double($size) * ($done + 1) / $count) && $done < $count - 1} {
            lappend chains [snake $slice $band_height]
            set slice {}
            incr done
        }
    }
    lappend chains [snake $slice $band_height]
}

# Stitching
proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set list_file [open $::env(SCAN_CHAIN_LIST) w]
puts $list_file "# chain scan_in scan_out flops lockups; then one cell a line from scan_in on: name, kind, clock root"
puts $list_file "# Every SDFH drives QN, so each flop inverts the shifted data and a lockup latch does not."
set latch_count 0
set chain_index 0
set lengths {}
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $scan_in connect $previous_net
    }
    set previous_flop ""
    set previous_root ""
    set lines {}
    set flop_length 0
    set chain_latches 0
    foreach unit $chain {
        set root [clock_root [[[lindex $unit 0] findITerm CLK] getNet]]
        if {$previous_root ne "" && $root ne $previous_root} {
            regexp {_([A-Z]+)$} [[$previous_flop getMaster] getName] -> vt
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$latch_count]
            $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous_net [output_net $block $latch Q]
            lappend lines "  [$latch getName] lockup $previous_root"
            incr latch_count
            incr chain_latches
        }
        foreach flop $unit {
            [$flop findITerm SI] connect $previous_net
            set previous_net [output_net $block $flop QN]
            set kind [expr {[llength $unit] == 2 ? "sync" : "flop"}]
            lappend lines "  [$flop getName] $kind $root"
            incr flop_length
        }
        set previous_flop [lindex $unit end]
        set previous_root $root
    }

    # scan_out is tied low in the RTL: drop the tie cell and take the last flop
    set tied_net [$scan_out getNet]
    if {$tied_net ne "NULL"} {
        $scan_out disconnect
        if {![llength [$tied_net getBTerms]]} {
            set loads 0
            foreach iterm [$tied_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$tied_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied_net
            }
        }
    }
    $scan_out connect $previous_net

    puts $list_file "chain $chain_index [$scan_in getName] [$scan_out getName] $flop_length $chain_latches"
    puts $list_file [join $lines "\n"]
    lappend lengths $flop_length
    incr chain_index
}
close $list_file

puts "scan_stitch: $flop_total flops in [dict size $trees] clock trees, [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latch_count lockup latches"
