# A copy of a stitched link_slice database with two broken chains, for make scan-shift-slice to fail on

read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]

# Chain 2 of the top skips its tenth flop
set chain -1
set cells {}
set list_file [open $::env(SCAN_CHAIN_LIST)]
foreach line [split [read $list_file] "\n"] {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        continue
    }
    if {$chain == 2 && [regexp {^  (\S+) (flop|sync)} $line -> name]} {
        lappend cells $name
    }
}
close $list_file
set before [$block findInst [lindex $cells 8]]
set after [$block findInst [lindex $cells 10]]
set scan_input [$after findITerm SI]
$scan_input disconnect
$scan_input connect [[$before findITerm QN] getNet]

# Chain 7 of u_port1 leaves the top on the wire of its chain 6
set scan_out [$block findBTerm {port1_scan_out[7]}]
$scan_out disconnect
$scan_out connect [[$block findBTerm {port1_scan_out[6]}] getNet]

write_db $::env(BROKEN_ODB)
