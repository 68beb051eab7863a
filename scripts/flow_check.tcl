# Checks on a stage's database: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies. The last line says pass or fail.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)

set failures {}

# Constraints, read afresh, with every pattern that matches nothing counted
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        lappend ::unmatched $message
    }
    ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(SDC_FILE)
foreach message $unmatched {
    lappend failures "constraint matches nothing: $message"
}

# Unconstrained endpoints, ports without delays, unclocked registers, loops.
# Registers see two clocks in this SDC (through the clock_mux), so that check is off.
foreach problem [sta::check_timing_cmd 1 1 0 1 1 1 1] {
    lappend failures "check_setup: [lindex $problem 0] [lrange $problem 1 5]"
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [[$other getBBox] overlaps $box] && [$other getName] > $name} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on a net of its kind, and each grid in one piece.
# Buffers from placement get their supplies from the stored rules, as in later stages.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        lappend failures "grid [$net getName]: $message"
    }
}

puts "flow check: [llength $macros] macros, [llength [$block getInsts]] instances"
foreach failure $failures {
    puts "flow check: FAIL $failure"
}
if {[llength $failures]} {
    puts "flow check: fail"
    exit 1
}
puts "flow check: pass"
