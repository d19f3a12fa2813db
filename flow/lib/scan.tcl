# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# Every DFFHQN becomes the SDFH of the same size and Vt, with SE on the scan enable
# port. The two share CLK, D and QN, so the instance is made anew under its own name.
proc swap_scan_flops {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set flops  {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} {
            lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
        }
    }
    foreach flop $flops {
        lassign $flop inst twin_name
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "swap_scan_flops: no scan twin $twin_name"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
    }
    puts "swap_scan_flops: [llength $flops] flops swapped to scan flops"
    return [llength $flops]
}

# Scan flops in a serpentine through bands of the core, cut into equal chains from
# scan_in[c] to scan_out[c]. SDFH has only QN, so every stage inverts the shifted bit.
proc stitch_scan_chains {chains band} {
    set block [ord::get_db_block]
    set band_dbu [ord::microns_to_dbu $band]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "stitch_scan_chains: [$inst getName] is stitched already"
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_dbu}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set shift [$scan_in getNet]
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $flops $index 2]
            [$inst findITerm SI] connect $shift
            set output [$inst findITerm QN]
            set shift [$output getNet]
            if {$shift eq "NULL"} {
                set shift [odb::dbNet_create $block "[$inst getName]_scan_out"]
                $output connect $shift
            }
        }
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $shift
        remove_tie_net $tied
        puts "stitch_scan_chains: chain $chain holds [expr {$last - $first + 1}] flops"
    }
}

# The tie cell that held a scan output low goes with its net once nothing else reads it
proc remove_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers > 0} {
        return
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}
