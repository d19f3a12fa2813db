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

# Chains stitched again once the clock tree is built, a leaf of the tree after
# the other. A hop between flops of one leaf shares the whole clock path, so it
# meets hold without a buffer; hops by location alone cross the gated branches.
# Leaves follow a serpentine through bands of the core, and the flops of a leaf
# follow each other by nearest neighbour.
proc restitch_scan_chains_by_clock {chains band} {
    set block    [ord::get_db_block]
    set band_dbu [ord::microns_to_dbu $band]

    # Chain ends before the flops are freed
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [scan_chain_head [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        lappend tails [scan_chain_tail [$block findBTerm "scan_out\[$chain\]"]]
    }

    # Flops by leaf net, each leaf at the mean place of its flops
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        [$inst findITerm SI] disconnect
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf flops} $leaves {
        set x 0
        set y 0
        foreach inst $flops {
            lassign [$inst getLocation] fx fy
            incr x $fx
            incr y $fy
        }
        set x [expr {$x / [llength $flops]}]
        set y [expr {$y / [llength $flops]}]
        set row [expr {$y / $band_dbu}]
        lappend order [list $row [expr {$row % 2 ? -$x : $x}] $flops]
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]

    set flops {}
    set last  {}
    foreach leaf $order {
        set left [lindex $leaf 2]
        while {[llength $left]} {
            set best 0
            if {[llength $last]} {
                set distance -1
                for {set index 0} {$index < [llength $left]} {incr index} {
                    lassign [[lindex $left $index] getLocation] x y
                    set d [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                    if {$distance < 0 || $d < $distance} {
                        set best     $index
                        set distance $d
                    }
                }
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend flops $inst
            set last [$inst getLocation]
        }
    }

    # Equal chains from each head to each tail
    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set final [expr {($chain + 1) * $count / $chains - 1}]
        set shift [lindex $heads $chain]
        for {set index $first} {$index <= $final} {incr index} {
            set inst [lindex $flops $index]
            [$inst findITerm SI] connect $shift
            set output [$inst findITerm QN]
            set shift [$output getNet]
            if {$shift eq "NULL"} {
                set shift [odb::dbNet_create $block "[$inst getName]_scan_out"]
                $output connect $shift
            }
        }
        set tail [lindex $tails $chain]
        set old  [$tail getNet]
        $tail disconnect
        $tail connect $shift
        remove_unread_net $old
        puts "restitch_scan_chains_by_clock: chain $chain holds [expr {$final - $first + 1}] flops"
    }

    # Nets made for the old chains that nothing reads now
    foreach inst $flops {
        remove_unread_net [[$inst findITerm QN] getNet]
    }
    puts "restitch_scan_chains_by_clock: [dict size $leaves] leaves"
}

# Net that feeds a chain's first flop: the scan input's net, behind its port buffers
proc scan_chain_head {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# Pin that a chain's last flop drives: the scan output, or the input of the
# port buffers behind it. A buffer whose output has other loads also serves the
# logic (repair splits a flop's fanout so), and moving it would move them too.
proc scan_chain_tail {port} {
    set tail $port
    set net  [$port getNet]
    while {1} {
        set driver ""
        set loads  [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads != 1 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $tail
        }
        set tail [$driver findITerm A]
        set net  [$tail getNet]
    }
}

# A net left with its driver alone goes
proc remove_unread_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
}
