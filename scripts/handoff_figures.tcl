# Integration figures of one level, read from its hand-off LEF: outline,
# openings in the obstructions, pin groups by edge, and supply pins

set level $::env(HANDOFF_LEVEL)
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $level]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    format %.3f [expr {$value / double($::units)}]
}
set width [$master getWidth]
set height [$master getHeight]
puts "outline $level [um $width] x [um $height] um"

# Openings in the M1 obstructions: the grid of the rectangles' edges, its
# free cells merged along x and then along y
set xs [list 0 $width]
set ys [list 0 $height]
set rects {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M1"} {
        continue
    }
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set bands {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    set open ""
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set covered 0
        foreach rect $rects {
            lassign $rect a b c d
            if {$a <= $x0 && $c >= $x1 && $b <= $y0 && $d >= $y1} {
                set covered 1
                break
            }
        }
        if {!$covered && $open eq ""} {
            set open $x0
        } elseif {$covered && $open ne ""} {
            lappend spans [list $open $x0]
            set open ""
        }
    }
    if {$open ne ""} {
        lappend spans [list $open $width]
    }
    if {[llength $bands] && [lindex $bands end 2] eq $spans && [lindex $bands end 1] == $y0} {
        lset bands end 1 $y1
    } else {
        lappend bands [list $y0 $y1 $spans]
    }
}
foreach band $bands {
    lassign $band y0 y1 spans
    foreach span $spans {
        puts "opening M1 x [um [lindex $span 0]] to [um [lindex $span 1]], y [um $y0] to [um $y1]"
    }
}

# Signal pins by edge, grouped: the PHY pins of a port's lane together,
# other buses by name; each group with its layer and extent along the edge
set groups {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $height / 4 && [$box yMin] == 0} {
        set edge south
        set along $x
    } elseif {[$box yMax] == $height} {
        set edge north
        set along $x
    } elseif {[$box xMin] == 0} {
        set edge west
        set along $y
    } else {
        set edge east
        set along $y
    }
    set name [$mterm getName]
    if {[regexp {^(port\d+_)?phy_(?:rx|tx)_(?:clk|data|valid|idle)_(\d+)} $name -> port lane]} {
        set group "${port}phy lane $lane"
    } else {
        regsub {\[\d+\]$} $name {} group
    }
    set key [list $edge $group [[$box getTechLayer] getName]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $along $along]
    }
    lassign [dict get $groups $key] count first last
    dict set groups $key [list [incr count] [expr {min($first, $along)}] [expr {max($last, $along)}]]
}
set rows {}
dict for {key value} $groups {
    lappend rows [concat $key $value]
}
foreach row [lsort -integer -index 4 $rows] {
    lassign $row edge group layer count first last
    puts [format "pins %-6s %-26s %-3s %4d  %9s to %9s um" $edge $group $layer $count [um $first] [um $last]]
}

# Supply pins: shapes, width and pitch
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [lsort -integer -index 1 $shapes]
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set starts [lsort -integer -unique [lmap shape $shapes {lindex $shape 1}]]
    set pitch [expr {[llength $starts] > 1 ? [um [expr {[lindex $starts 1] - [lindex $starts 0]}]] : "-"}]
    set bottom [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set top [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
    puts "supply [$mterm getName] [$mterm getSigType] $layer [llength $shapes] shapes at [llength $starts] x positions,\
        [um [expr {$x1 - $x0}]] um wide, pitch $pitch um, first at x [um $x0], y [um $bottom] to [um $top]"
}
