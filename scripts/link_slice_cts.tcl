# link_slice before the tree: SRAM clock pins off their nets

# The tree builder would put the SRAMs on the partitions' macro tree, which
# clocks them far from the registers they exchange data with. They go back on
# the register tree in link_slice_post_cts.tcl.
set ::link_slice_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "link_slice cts: [$inst getName]/$pin is not connected"
        }
        lappend ::link_slice_sram_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "link_slice cts: [llength $::link_slice_sram_clocks] SRAM clock pins held out of the tree"


