# Read-back of one level's LEF abstract and Liberty views in OpenROAD

set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_WORK)

proc write_pins {file_name pins} {
    set out [open $file_name w]
    foreach pin [lsort -index 0 $pins] {
        puts $out [join $pin \t]
    }
    close $out
}

read_lef $::env(HANDOFF_TECH_LEF)
puts "handoff read views: lef"
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "handoff_read_views: $::env(HANDOFF_LEF) has no macro $level"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "lef: $level class [$master getType] size [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]"

# Signal pins with their direction, supply pins with their layers
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supplies [list [$mterm getName] $type [join [lsort -unique $layers] ,] [llength $layers]]
    } else {
        lappend signals [list [$mterm getName] [string tolower [$mterm getIoType]]]
    }
}
write_pins $out_dir/${level}_lef_pins.txt $signals
foreach supply $supplies {
    puts "lef supply: [join $supply { }]"
}

# Each corner's cell, its pins and its operating point
foreach corner {SS TT FF} lib_file $::env(HANDOFF_LIBS) {
    puts "handoff read views: liberty $corner"
    read_liberty $lib_file
    set cell [get_lib_cells ${level}_$corner/$level]
    if {$cell eq ""} {
        error "handoff_read_views: $lib_file has no cell ${level}_$corner/$level"
    }
    set pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        lappend pins [list [get_property $pin name] [get_property $pin direction]]
    }
    write_pins $out_dir/${level}_lib_${corner}_pins.txt $pins
    puts "liberty: $corner [llength $pins] pins"
}
puts "handoff read views: done"
