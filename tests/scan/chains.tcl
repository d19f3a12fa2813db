# ============================================================================
# chains.tcl  Scan chain trace of a placed level
# ============================================================================

set database  $::env(CHECK_DB)
set folder    $::env(CHECK_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7

read_db $database
set block [ord::get_db_block]
file mkdir $folder

# ============================================================================
# Cell functions
# ============================================================================
# Combinational functions come from the timing libraries. The state of each
# flop and latch is read from the Liberty text itself, since its ff and latch
# groups are not queryable.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
}

proc read_text {file} {
    set channel [open $file]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Cell name to {kind state complement clock next}, kind ff or latch
set storage [dict create]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_2*.lib*] {
    set text [read_text $file]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text]
    foreach {whole name} $starts {
        lappend bounds [list [string range $text {*}$name] [lindex $whole 0]]
    }
    lappend bounds [list {} [string length $text]]
    for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
        lassign [lindex $bounds $index] cell first
        set body [string range $text $first [lindex $bounds $index+1 1]]
        if {[regexp {\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^\}]*)\}} $body -> state complement group]} {
            regexp {clocked_on\s*:\s*"([^"]*)"} $group -> clock
            regexp {next_state\s*:\s*"([^"]*)"} $group -> next
            dict set storage $cell [list ff $state $complement $clock $next]
        } elseif {[regexp {\n\s*latch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^\}]*)\}} $body -> state complement group]} {
            regexp {enable\s*:\s*"([^"]*)"} $group -> clock
            regexp {data_in\s*:\s*"([^"]*)"} $group -> next
            dict set storage $cell [list latch $state $complement $clock $next]
        }
    }
    unset bounds
}

# Value of a Liberty expression for a dict of pin values
proc evaluate {expression values} {
    set text [string map {* " && " & " && " + " || " | " || " ^ " ^ "} $expression]
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text] {
        if {![dict exists $values $name]} {
            error "expression '$expression' reads $name"
        }
    }
    set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $values &]}]
    return [expr [subst $text]]
}

proc output_function {cell pin} {
    set port [get_lib_pins -quiet */$cell/$pin]
    if {$port eq ""} {
        return ""
    }
    return [get_property [lindex $port 0] function]
}

# How a scan flop or lockup latch passes its chain bit: {input output inverts
# cycles}. A flop must load SI when SE is 1 whatever D holds, and take the
# rising clock edge.
set stages [dict create]
proc stage_of {master} {
    global storage stages
    set cell [$master getName]
    if {[dict exists $stages $cell]} {
        return [dict get $stages $cell]
    }
    set stage {}
    if {[dict exists $storage $cell]} {
        lassign [dict get $storage $cell] kind state complement clock next
        set output {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                set output [$mterm getName]
            }
        }
        set function [output_function $cell $output]
        if {$function eq $state} {
            set output_inverts 0
        } elseif {$function eq $complement} {
            set output_inverts 1
        } else {
            error "$cell: output $output has function '$function'"
        }
        if {$kind eq "ff" && [$master findMTerm SI] ne "NULL"} {
            if {$clock ne "CLK"} {
                error "$cell: scan flop clocked on '$clock'"
            }
            set loads {}
            foreach data {0 1} {
                foreach shift {0 1} {
                    dict set loads $data$shift [evaluate $next [dict create SE 1 D $data SI $shift]]
                }
            }
            if {[dict get $loads 00] != [dict get $loads 10] || [dict get $loads 01] != [dict get $loads 11]
                || [dict get $loads 00] == [dict get $loads 01]} {
                error "$cell: next state '$next' does not load SI in shift"
            }
            set stage [list SI $output [expr {[dict get $loads 01] ^ 1 ^ $output_inverts}] 1]
        } elseif {$kind eq "latch" && $clock eq "!CLK" && $next eq "D"} {
            set stage [list D $output $output_inverts 0]
        }
    }
    dict set stages $cell $stage
    return $stage
}

# Buffer or inverter: {input output inverts}, else empty
proc repeater_of {master} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return {}
    }
    set function [output_function [$master getName] [lindex $outputs 0]]
    if {$function eq [lindex $inputs 0]} {
        return [list [lindex $inputs 0] [lindex $outputs 0] 0]
    }
    if {$function eq "!$inputs" || $function eq "${inputs}'"} {
        return [list [lindex $inputs 0] [lindex $outputs 0] 1]
    }
    return {}
}

# ============================================================================
# Hardened blocks
# ============================================================================
# A block instance passes its chains as the block's own trace found them,
# given as BLOCK=FILE pairs.
set blocks [dict create]
if {[info exists ::env(CHECK_BLOCKS)]} {
    foreach pair $::env(CHECK_BLOCKS) {
        lassign [split $pair =] name file
        if {![file exists $file]} {
            error "no chain trace $file of block $name"
        }
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+inverts\s+(\d)} $line -> chain length inverts]} {
                dict set blocks $name $chain [list $length $inverts]
            }
        }
        close $channel
    }
}

# ============================================================================
# Chain trace
# ============================================================================
# From one net, the next chain element found through buffers and inverters:
# a list of {kind object inverts}. Every other load is functional.
proc successors {net inverts} {
    global blocks
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[dict exists $blocks [$master getName]] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend found [list block $iterm $inverts]
            }
            continue
        }
        set stage [stage_of $master]
        if {$stage ne {} && $pin eq [lindex $stage 0]} {
            lappend found [list cell $iterm $inverts]
            continue
        }
        set repeater [repeater_of $master]
        if {$repeater ne {} && $pin eq [lindex $repeater 0]} {
            set next [[$inst findITerm [lindex $repeater 1]] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[successors $next [expr {$inverts ^ [lindex $repeater 2]}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $inverts]
        }
    }
    return $found
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in port"
}

set on_chain [dict create]
set on_block [dict create]
set failures {}
set table {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverts 0
    set length  0
    set flops   0
    set latches 0
    set crossed {}
    set end     {}
    while {$net ne "NULL"} {
        set found [successors $net $inverts]
        if {[llength $found] != 1} {
            lappend failures "chain $chain: [llength $found] chain elements follow net [$net getName] after $length bits"
            break
        }
        lassign [lindex $found 0] kind object inverts
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        set inst [$object getInst]
        if {[dict exists $on_chain [$inst getName]] && $kind ne "block"} {
            lappend failures "chain $chain: [$inst getName] is on chain [dict get $on_chain [$inst getName]] already"
            break
        }
        if {$kind eq "block"} {
            regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> inner
            if {[dict exists $on_block "[$inst getName]:$inner"]} {
                lappend failures "chain $chain: [$inst getName] chain $inner is on chain [dict get $on_block [$inst getName]:$inner] already"
                break
            }
            dict set on_block "[$inst getName]:$inner" $chain
            lassign [dict get $blocks [[$inst getMaster] getName] $inner] inner_length inner_inverts
            incr length $inner_length
            set inverts [expr {$inverts ^ $inner_inverts}]
            lappend crossed "[$inst getName]:$inner"
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            continue
        }
        dict set on_chain [$inst getName] $chain
        lassign [stage_of [$inst getMaster]] input pin stage_inverts cycles
        incr length $cycles
        if {$cycles} {
            incr flops
        } else {
            incr latches
        }
        set inverts [expr {$inverts ^ $stage_inverts}]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            lappend failures "chain $chain: [$inst getName] drives no net"
        }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain: ends on $end"
    }
    lappend table [list $chain $length $inverts $flops $latches $crossed]
}

# ============================================================================
# Registers off the chains
# ============================================================================
set registers 0
set off_chain {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $storage $cell]} {
        continue
    }
    if {[lindex [dict get $storage $cell] 0] eq "ff"} {
        incr registers
    }
    if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain "[$inst getName] ($cell)"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![dict exists $blocks [$master getName]]} {
        continue
    }
    foreach inner [dict keys [dict get $blocks [$master getName]]] {
        if {![dict exists $on_block "[$inst getName]:$inner"]} {
            lappend off_chain "[$inst getName] chain $inner"
        }
    }
}
foreach inst [lrange $off_chain 0 19] {
    lappend failures "off every chain: $inst"
}
if {[llength $off_chain] > 20} {
    lappend failures "off every chain: [expr {[llength $off_chain] - 20}] more"
}

# ============================================================================
# Results
# ============================================================================
set report [open $folder/chains.txt w]
set include [open $folder/chains.svh w]
puts $include "// Written by tests/scan/chains.tcl from $database"
set lengths {}
set polarity {}
foreach row $table {
    lassign $row chain length inverts flops latches crossed
    set line [format "chain %2d length %6d inverts %d flops %6d latches %3d blocks %s" \
        $chain $length $inverts $flops $latches [expr {$crossed eq {} ? "-" : [join $crossed ,]}]]
    puts $report $line
    puts $line
    lappend lengths $length
    lappend polarity $inverts
}
foreach failure $failures {
    puts $report "FAIL $failure"
    puts "FAIL $failure"
}
puts $report "registers $registers on_chains [dict size $on_chain] off_chains [llength $off_chain]"
puts "registers $registers on chains [dict size $on_chain] off chains [llength $off_chain]"
puts $include "localparam int CHAINS = $chain_count;"
puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $polarity {, }]};"
close $report
close $include

if {[llength $failures] > 0} {
    file delete $folder/chains.svh
    error "scan chain trace failed with [llength $failures] faults"
}
