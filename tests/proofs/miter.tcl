# Miter of one module and its mutated copy, for the mutant proofs (yosys -c)
set top $::env(PROOF_TOP)
set files $::env(PROOF_FILES)
set changed $::env(PROOF_CHANGED)
set mutated $::env(PROOF_MUTATED)
set change $::env(PROOF_CHANGE)
set observe $::env(PROOF_OBSERVE)
set cuts $::env(PROOF_CUTS)
set output $::env(PROOF_OUTPUT)

# One selection of the named wires, as a union on the select stack
proc wires {names} {
    set selection {}
    foreach name $names {
        lappend selection "w:$name"
        if {[llength $selection] > 1} {
            lappend selection %u
        }
    }
    return $selection
}

# Kit cells come from the project's behavioural models, so the ICG is its
# latch and AND and the synchronizer and reset flops are real flops
proc read_design {sources} {
    global top
    yosys read_verilog -sv tb/kit_cells.sv
    yosys read_slang --top $top --ignore-timing --ignore-assertions -Irtl {*}$sources
    yosys hierarchy -top $top
    yosys proc
    yosys chformal -remove
}

proc flat {} {
    yosys flatten
    yosys opt_clean
}

# The cone is taken from the unmutated RTL, because the mutant may have made
# the changed signal a constant with no fanout. Both copies differ only in the
# changed signal's driver, so the cone is the same in both.
proc find_observed {} {
    global change observe cuts output
    yosys design -save hierarchical
    flat
    yosys select -set change {*}[wires $change] %a
    if {$observe eq ""} {
        yosys select -set observed @change %co* o:* %i
    } else {
        yosys select -set observed {*}[wires $observe]
    }
    yosys select -assert-min 1 @observed
    yosys tee -q -o $output.observed select -list @observed

    # A cut is sound only if the change reaches it through the compared
    # signals alone, and then only through a register, so the cut is equal in
    # both copies until the compared signals first differ
    if {$cuts ne ""} {
        yosys design -save flat
        yosys expose -input @observed %a
        yosys select -set reach @change %co*
        yosys select -assert-none @reach {*}[wires $cuts] %a %i
        yosys design -load flat
        yosys select -set reach @change %co*
        yosys select -set fed @reach {*}[wires $cuts] %a %i %a
        yosys select -assert-none @fed %ci1 @fed %d t:\$dff %d t:\$dffsr %d
    }
    yosys design -load hierarchical

    set names {}
    set file [open $output.observed]
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} {
            lappend names [lindex [split $line /] end]
        }
    }
    close $file
    return $names
}

# Cuts are top-level wires, taken off their drivers before flattening so that
# no alias of theirs keeps the old driver
proc keep_observed {name names} {
    global top cuts
    if {$cuts ne ""} {
        yosys expose -input {*}[wires $cuts]
    }
    flat
    yosys delete -output o:* {*}[wires $names] %d
    yosys expose {*}[wires $names]
    yosys opt_clean
    yosys rename $top $name
    yosys design -stash $name
}

read_design $files
set observed_names [find_observed]
keep_observed gold $observed_names

set gate_files {}
foreach file $files {
    lappend gate_files [expr {$file eq $changed ? $mutated : $file}]
}
if {[lsearch -exact $gate_files $mutated] < 0} {
    error "miter: $changed is not among the RTL files"
}
read_design $gate_files
keep_observed gate $observed_names

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter

# Keep only the cone of influence of the comparison
yosys select -set influence t:\$assert %ci*
yosys delete c:* @influence %d
yosys opt_clean

# Start of zeros, the ring entries included, as the sign-off's proof starts
yosys memory_map
yosys opt_clean
yosys setundef -zero -init
yosys opt_merge
yosys opt_clean
yosys tee -q -o $output.stat stat
yosys write_rtlil $output
