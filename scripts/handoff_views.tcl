# Hand-off views of one level at one corner: Liberty, and at TT the LEF abstract

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# One corner a session: with several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
    error "handoff_views: unknown corner $corner"
}
foreach lib_file $::env([dict get $corner_libs $corner]) {
    read_liberty $lib_file
}
foreach lib_file $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $lib_file
}

puts "handoff_views: $level $corner from $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
if {[$block getName] ne $level} {
    error "handoff_views: $::env(HANDOFF_ODB) holds [$block getName], not $level"
}

# Notches of the partition: its hard placement blockages, each with the
# layers that the partition's routing obstructions cover over it
if {$level eq "link_port" && $corner eq "TT"} {
    set notch_file [open $::env(HANDOFF_NOTCHES) w]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layers {}
        foreach obstruction [$block getObstructions] {
            set covered [$obstruction getBBox]
            if {[list [$covered xMin] [$covered yMin] [$covered xMax] [$covered yMax]] eq $rect} {
                lappend layers [[$covered getTechLayer] getName]
            }
        }
        puts $notch_file "$rect [lsort -unique $layers]"
    }
    close $notch_file
}

proc overlaps {box rect} {
    lassign $rect x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Cover rectangles of the die with the given holes cut out: bands between
# the holes' edges in y, split in x around the holes that span each band
proc die_less {die holes} {
    set ys [list [$die yMin] [$die yMax]]
    foreach hole $holes {
        lappend ys [lindex $hole 1] [lindex $hole 3]
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set x [$die xMin]
        foreach hole [lsort -integer -index 0 $holes] {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 >= $y1 || $hy1 <= $y0} {
                continue
            }
            if {$hx0 > $x} {
                lappend rects [list $x $y0 $hx0 $y1]
            }
            set x $hx1
        }
        if {$x < [$die xMax]} {
            lappend rects [list $x $y0 [$die xMax] $y1]
        }
    }
    return $rects
}

# Shapes of the top's own on a hole's layers: cells (on any layer), supply
# and signal wires, and pins
proc shapes_in_holes {block holes} {
    set found 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            foreach hole $holes {
                incr found [overlaps [$inst getBBox] $hole]
            }
        }
    }
    set boxes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend boxes $box
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        foreach hole $holes {
            if {$layer in [lindex $hole 4]} {
                incr found [overlaps $box $hole]
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                foreach hole $holes {
                    if {$layer in [lindex $hole 4]} {
                        incr found [overlaps $shape $hole]
                    }
                }
            }
        }
    }
    return $found
}

# The writer adds each partition's own obstructions, which cover its
# notch, so the top's obstructions are written again as the covers alone.
# That is sound only because shapes_in_holes found nothing of the top's in
# the holes, and the partition keeps its notch empty.
proc cover_obstructions {lef_file covers} {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set lef [open $lef_file]
    set lines [split [read $lef] \n]
    close $lef
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -exact -start $start $lines "  END"]
    if {$start < 0 || $end < 0} {
        error "handoff_views: no obstructions in $lef_file"
    }
    set kept {}
    set layer ""
    foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            continue
        }
        if {![dict exists $covers $layer]} {
            dict lappend kept $layer $line
        }
    }
    set obstructions [list "  OBS"]
    dict for {name rects} $covers {
        lappend obstructions "    LAYER $name ;"
        foreach rect $rects {
            lappend obstructions "     RECT [join [lmap value $rect {format %.3f [expr {$value / double($units)}]}] { }] ;"
        }
    }
    dict for {name shapes} $kept {
        lappend obstructions "    LAYER $name ;" {*}$shapes
    }
    set lines [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines $end end]]
    set lef [open $lef_file w]
    puts -nonewline $lef [join $lines \n]
    close $lef
}

# The abstract is the same at every corner. The partition's obstructions
# cover the whole die on every layer it routes, as in the views the top was
# built on. The top's leave each partition's notch open, down to the die's
# south edge, on the layers that the partition keeps free there and on the
# implant layers, because the notch belongs to the PHY and the top puts
# nothing of its own there.
if {$corner eq "TT"} {
    set holes {}
    if {$level eq "link_slice"} {
        set notch_file [open $::env(HANDOFF_NOTCHES)]
        set notches [split [string trim [read $notch_file]] \n]
        close $notch_file
        if {![llength $notches]} {
            error "handoff_views: no notch in $::env(HANDOFF_NOTCHES)"
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "link_port"} {
                continue
            }
            if {[$inst getOrient] ne "R0"} {
                error "handoff_views: [$inst getName] is placed [$inst getOrient], and only R0 notches are mapped"
            }
            lassign [$inst getOrigin] origin_x origin_y
            foreach notch $notches {
                lassign $notch x0 y0 x1 y1
                set bottom [expr {$y0 == 0 ? [$die yMin] : $origin_y + $y0}]
                lappend holes [list [expr {$origin_x + $x0}] $bottom [expr {$origin_x + $x1}] \
                    [expr {$origin_y + $y1}] [lrange $notch 4 end]]
            }
        }
        if {[llength $holes] != 4} {
            error "handoff_views: [llength $holes] partition notches found, 4 expected"
        }
        set found [shapes_in_holes $block $holes]
        if {$found} {
            error "handoff_views: $found cells, wires or pins of the top lie in a notch"
        }
        puts "handoff_views: notches open: $holes"
    }

    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set covers {}
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        set type [$layer getType]
        if {$type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            set layer_holes [lmap hole $holes {expr {$name in [lindex $hole 4] ? $hole : [continue]}}]
        } elseif {$type eq "IMPLANT" && $level eq "link_slice"} {
            set layer_holes $holes
        } else {
            continue
        }
        dict set covers $name [die_less $die $layer_holes]
        foreach rect [dict get $covers $name] {
            odb::dbObstruction_create $block $layer {*}$rect
        }
    }
    if {$level eq "link_port"} {
        write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    } else {
        write_abstract_lef -bloat_factor 0 $out_dir/$level.lef
        cover_obstructions $out_dir/$level.lef $covers
    }
}

# Views SDC: no driving cell on the inputs, since write_timing_model would
# count that cell's delay into every arc and the next level adds its own.
# Its sourced files are those of the checkout the layout was signed off with.
set flow_dir [pwd]
cd $::env(HANDOFF_CHECKOUT)
read_sdc $::env(HANDOFF_SDC)
cd $flow_dir
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The next level brings its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "handoff_views: wrote $out_dir/${level}_$corner.lib"
