# Scan stitching by location, after global placement without the pins.
# Each clock tree (the flops behind one clock_mux, gated or not) gets its own
# chains where its size allows. A DLLx1 lockup latch, clocked like the flop
# before it, joins two trees. The first stage of a sync_bits is always followed
# by its own second stage, so that no chain ends on it. With SCAN_END_AVOID
# set, no chain ends on a crossing's source register either.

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
proc group_size {trees group} {
    set size 0
    foreach root $group {
        incr size [flop_count [dict get $trees $root]]
    }
    return $size
}
proc allocate {sizes chain_count} {
    set counts [lrepeat [llength $sizes] 1]
    for {set spare [expr {$chain_count - [llength $sizes]}]} {$spare > 0} {incr spare -1} {
        set longest 0
        for {set g 1} {$g < [llength $sizes]} {incr g} {
            if {double([lindex $sizes $g]) / [lindex $counts $g] > double([lindex $sizes $longest]) / [lindex $counts $longest]} {
                set longest $g
            }
        }
        lset counts $longest [expr {[lindex $counts $longest] + 1}]
    }
    return $counts
}
set group_sizes [lmap group $groups {group_size $trees $group}]
set group_chains [allocate $group_sizes $chain_count]
set group_pooled [lrepeat [llength $groups] 0]

# With SCAN_CHAIN_MAX set, groups whose chains would be longer share their
# chains in one pool, tree after tree, with a lockup latch where a chain
# changes tree; a group with room joins the pool while the pool is too long.
proc too_long {size count} {
    return [expr {int(ceil(double($size) / $count)) > $::env(SCAN_CHAIN_MAX)}]
}
if {[info exists ::env(SCAN_CHAIN_MAX)] && $::env(SCAN_CHAIN_MAX) ne ""} {
    set pool {}
    set others $groups
    while {1} {
        set work_groups $others
        if {[llength $pool]} {
            lappend work_groups [concat {*}$pool]
        }
        set work_sizes [lmap group $work_groups {group_size $trees $group}]
        set work_chains [allocate $work_sizes $chain_count]
        set over {}
        foreach group $others size [lrange $work_sizes 0 [llength $others]-1] count [lrange $work_chains 0 [llength $others]-1] {
            if {[too_long $size $count]} {
                lappend over $group
            }
        }
        if {[llength $over]} {
            foreach group $over {
                lappend pool $group
                set others [lsearch -all -inline -exact -not $others $group]
            }
            continue
        }
        if {[llength $pool] && [too_long [lindex $work_sizes end] [lindex $work_chains end]]} {
            if {![llength $others]} {
                break
            }
            # The group with the shortest chains joins the pool
            set shortest 0
            for {set g 1} {$g < [llength $others]} {incr g} {
                if {double([lindex $work_sizes $g]) / [lindex $work_chains $g] < double([lindex $work_sizes $shortest]) / [lindex $work_chains $shortest]} {
                    set shortest $g
                }
            }
            lappend pool [lindex $others $shortest]
            set others [lreplace $others $shortest $shortest]
            continue
        }
        break
    }
    if {[llength $pool]} {
        set groups $work_groups
        set group_sizes $work_sizes
        set group_chains $work_chains
        set group_pooled [concat [lrepeat [llength $others] 0] 1]
        puts "scan_stitch: [llength $pool] clock tree groups share [lindex $group_chains end] chains in a pool, so that no chain exceeds $::env(SCAN_CHAIN_MAX) flops"
    }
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

# A pool's slice: each tree's run in the slice ordered on its own
proc snake_by_tree {units band_height} {
    set runs {}
    set roots {}
    foreach unit $units {
        set root [clock_root [[[lindex $unit 0] findITerm CLK] getNet]]
        if {![llength $roots] || [lindex $roots end] ne $root} {
            lappend roots $root
            lappend runs {}
        }
        lset runs end [concat [lindex $runs end] [list $unit]]
    }
    set ordered {}
    foreach run $runs {
        set ordered [concat $ordered [snake $run $band_height]]
    }
    return $ordered
}

# Chains: each group sorted north to south and cut into slices of equal flop
# count; a pool sorted tree after tree, each tree north to south
set chains {}
foreach group $groups size $group_sizes count $group_chains pooled $group_pooled {
    set sorted {}
    set parts [expr {$pooled ? [lmap root $group {list $root}] : [list $group]}]
    foreach part $parts {
        set keyed {}
        foreach root $part {
            foreach unit [dict get $trees $root] {
                lassign [location [lindex $unit end]] x y
                lappend keyed [list $y $unit]
            }
        }
        foreach item [lsort -integer -decreasing -index 0 $keyed] {
            lappend sorted [lindex $item 1]
        }
    }
    set order [expr {$pooled ? "snake_by_tree" : "snake"}]
    set slice {}
    set taken 0
    set done 0
    foreach unit $sorted {
        lappend slice $unit
        incr taken [llength $unit]
        if {$taken >= round(double($size) * ($done + 1) / $count) && $done < $count - 1} {
            lappend chains [$order $slice $band_height]
            set slice {}
            incr done
        }
    }
    lappend chains [$order $slice $band_height]
}

# A crossing's source register, by the name patterns in SCAN_END_AVOID (the
# sources of the synchroniser crossings in the level's sign-off configuration)
proc crossing_source {flop} {
    set name [string map {\\ {}} [$flop getName]]
    foreach pattern $::env(SCAN_END_AVOID) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# With SCAN_END_AVOID set, a chain that would end on a crossing's source ends
# on the nearest unit before it that is none. The top sets it: its scan
# outputs are timed on hclk in functional mode, and sign-off's crossings check
# fails a synchroniser's source register that reaches a port.
set moved_ends 0
set end_rule [expr {[info exists ::env(SCAN_END_AVOID)] && [llength $::env(SCAN_END_AVOID)]}]
for {set c 0} {$end_rule && $c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    if {![crossing_source [lindex $chain end end]]} {
        continue
    }
    set found 0
    for {set u [expr {[llength $chain] - 2}]} {$u >= 0} {incr u -1} {
        if {![crossing_source [lindex $chain $u end]]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "scan_stitch: chain $c holds only crossing sources"
    }
    set unit [lindex $chain $u]
    lset chains $c [concat [lreplace $chain $u $u] [list $unit]]
    puts "scan_stitch: chain $c ended on crossing source [[lindex $chain end end] getName]; it ends on [[lindex $unit end] getName]"
    incr moved_ends
}
if {$end_rule} {
    puts "scan_stitch: $moved_ends chain ends moved off crossing sources"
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
