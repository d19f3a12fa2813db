# ============================================================================
# check_handoff.tcl  Hand-off views of one level and revision held to form
# ============================================================================
# Every view must be there, non-empty, and readable as its format at a basic
# level: the GDS has a structure of the level's name, the LEF its macro with
# the Liberty's signal pins and both supply pins, each Liberty the level's
# cell at its corner's voltage with the three corners different and their
# clock-to-output ordered FF < TT < SS (check_view_corners.tcl), the netlist
# its module, each SPEF the level's design to the end of the file, and each
# SDC its clock at the revision's period. At the top, each corner's view
# must have been made on the stop's view of the same revision.
#
# Run with tclsh: check_handoff.tcl FOLDER LEVEL PERIOD_PS STOP_VIEWS

lassign $argv folder level period stop_views
source [file join [file dirname [info script]] check_view_corners.tcl]

set corners      {SS TT FF}
set voltages     {SS 0.63 TT 0.7 FF 0.77}
set modes        {func shift}
set shift_period 10000
set passed       0
set failed       0

proc result {verdict item detail} {
    global passed failed
    puts [format "%-4s  %-26s  %s" $verdict $item $detail]
    if {$verdict eq "PASS"} {
        incr passed
    } else {
        incr failed
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc size_of {path} {
    return "[file size $path] bytes"
}

# ============================================================================
# Files
# ============================================================================
set files [list $level.gds $level.lef $level.v]
foreach corner $corners {
    lappend files ${level}_$corner.lib ${level}_$corner.spef.gz
}
foreach mode $modes {
    lappend files ${level}_$mode.sdc
}
set present {}
foreach name $files {
    set path $folder/$name
    if {![file exists $path]} {
        result FAIL $name "missing"
    } elseif {[file size $path] == 0} {
        result FAIL $name "empty"
    } else {
        lappend present $name
    }
}

# ============================================================================
# GDS
# ============================================================================
# The stream starts with a HEADER record and holds a STRNAME record of the level
set name $level.gds
if {$name in $present} {
    set file [open $folder/$name rb]
    set head [read $file 4]
    set data [read $file]
    close $file
    set strname [binary format Sa* [expr {4 + [string length $level] + [string length $level] % 2}] \
                                   "\x06\x06$level[string repeat \x00 [expr {[string length $level] % 2}]]"]
    if {$head ne "\x00\x06\x00\x02"} {
        result FAIL $name "no GDSII HEADER record at the start"
    } elseif {[string first $strname $data] < 0} {
        result FAIL $name "no structure named $level"
    } else {
        result PASS $name "structure $level, [size_of $folder/$name]"
    }
    unset data
}

# ============================================================================
# Liberty
# ============================================================================
set timing {}
set lib_pins {}
foreach corner $corners {
    set name ${level}_$corner.lib
    if {$name ni $present} {
        continue
    }
    set text [read_text $folder/$name]
    set open_braces  [regexp -all {\{} $text]
    set close_braces [regexp -all {\}} $text]
    if {![regexp "library \\(${level}_$corner\\)" $text]} {
        result FAIL $name "no library ${level}_$corner"
    } elseif {![regexp "cell \\(\"?$level\"?\\)" $text]} {
        result FAIL $name "no cell $level"
    } elseif {$open_braces != $close_braces} {
        result FAIL $name "$open_braces opening and $close_braces closing braces"
    } elseif {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] || $voltage != [dict get $voltages $corner]} {
        result FAIL $name "nominal voltage [expr {[info exists voltage] ? $voltage : {missing}}], not [dict get $voltages $corner] V"
    } elseif {![regexp {timing_type : (setup|hold)_rising} $text]} {
        result FAIL $name "no setup or hold arc"
    } else {
        result PASS $name "cell $level at $voltage V, [size_of $folder/$name]"
        dict set timing $corner [string range $text [string first "cell (" $text] end]
        if {$corner eq "SS"} {
            set lib_pins [lsort [lmap {match pin} [regexp -all -inline {[ \t]pin\("([^"]+)"\)} $text] {set pin}]]
        }
    }
    unset text
}
if {[dict size $timing] == 3} {
    set same {}
    foreach {one other} {SS TT SS FF TT FF} {
        if {[dict get $timing $one] eq [dict get $timing $other]} {
            lappend same "$one and $other"
        }
    }
    if {[llength $same]} {
        result FAIL corners "the same timing at [join $same {, }]"
    } else {
        lassign [view_corner_order $folder $level] verdict detail
        result $verdict corners [expr {$verdict eq "PASS" ? "SS, TT and FF differ; $detail" : $detail}]
    }
} else {
    result FAIL corners "not every corner's Liberty is readable"
}
set timing {}

# ============================================================================
# LEF
# ============================================================================
set name $level.lef
if {$name in $present} {
    set text [read_text $folder/$name]
    set lef_pins [lsort [lmap {match pin} [regexp -all -inline -line {^  PIN (\S+)$} $text] {set pin}]]
    set signal_pins [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]
    if {![regexp -line "^MACRO $level\$" $text] || ![regexp -line "^END $level\$" $text]} {
        result FAIL $name "no macro $level"
    } elseif {![regexp {CLASS BLOCK ;} $text] || ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        result FAIL $name "no block class or size"
    } elseif {![regexp {PIN VDD\s+DIRECTION INOUT ;\s+USE POWER ;} $text] || \
              ![regexp {PIN VSS\s+DIRECTION INOUT ;\s+USE GROUND ;} $text]} {
        result FAIL $name "no VDD power pin or VSS ground pin"
    } elseif {[llength $lib_pins] && $signal_pins ne $lib_pins} {
        result FAIL $name "[llength $signal_pins] signal pins against [llength $lib_pins] in the SS Liberty"
    } else {
        result PASS $name "macro $level $width x $height um, [llength $signal_pins] signal pins, [size_of $folder/$name]"
    }
    unset text
}

# ============================================================================
# Netlist
# ============================================================================
set name $level.v
if {$name in $present} {
    set text [read_text $folder/$name]
    if {![regexp -line "^module $level\\M" $text]} {
        result FAIL $name "no module $level"
    } elseif {![regexp -line {^endmodule} $text]} {
        result FAIL $name "no endmodule"
    } else {
        result PASS $name "module $level, [size_of $folder/$name]"
    }
    unset text
}

# ============================================================================
# SPEF
# ============================================================================
# Read to the end, so that a cut file fails in the decompression
foreach corner $corners {
    set name ${level}_$corner.spef.gz
    if {$name ni $present} {
        continue
    }
    set file [open $folder/$name rb]
    zlib push gunzip $file
    set head  ""
    set nets  0
    set carry ""
    if {[catch {
        set head  [read $file 4096]
        set carry $head
        while {![eof $file]} {
            set chunk "$carry[read $file 16777216]"
            incr nets [regexp -all {\*D_NET } $chunk]
            set carry [string range $chunk end-5 end]
        }
    } error]} {
        result FAIL $name "unreadable: $error"
    } elseif {![string match "\*SPEF*" $head] || ![regexp "\\*DESIGN \"$level\"" $head]} {
        result FAIL $name "no SPEF header of design $level"
    } elseif {$nets == 0} {
        result FAIL $name "no net"
    } else {
        result PASS $name "design $level, $nets nets, [size_of $folder/$name]"
    }
    catch {close $file}
}

# ============================================================================
# SDC
# ============================================================================
foreach mode $modes {
    set name ${level}_$mode.sdc
    if {$name ni $present} {
        continue
    }
    set text [read_text $folder/$name]
    set expected [expr {$mode eq "func" ? $period : $shift_period}]
    if {![regexp {create_clock -name clk -period ([0-9.]+) \[get_ports \{clk\}\]} $text -> clock_period]} {
        result FAIL $name "no clock clk on port clk"
    } elseif {abs($clock_period - $expected) > 0.001} {
        result FAIL $name "clk period $clock_period ps, not $expected ps"
    } elseif {$level eq "ostracod_arb" && $mode eq "func" && \
              ![regexp {create_generated_clock -name cfg_clk .*-divide_by 2} $text]} {
        result FAIL $name "no cfg_clk divided by 2"
    } elseif {[regexp -line {^\s*source } $text]} {
        result FAIL $name "sources another file"
    } elseif {![regexp {set_input_delay } $text] || ![regexp {set_output_delay } $text]} {
        result FAIL $name "no port delays"
    } else {
        result PASS $name "clk at $clock_period ps, [size_of $folder/$name]"
    }
    unset text
}

# ============================================================================
# Sessions of the timing views
# ============================================================================
# Each corner's view was made from constraints without port drivers, and the
# top's from the stop's view of the same corner and revision
foreach corner $corners {
    set sdc $folder/logs/views_$corner.sdc
    set log $folder/logs/views_$corner.log
    set stop_lib $stop_views/ring_stop_$corner.lib
    if {![file exists $sdc] || ![file exists $log]} {
        result FAIL views_$corner "no constraints or log of the session in $folder/logs"
    } elseif {[regexp -line {^\s*set_driving_cell} [read_text $sdc]]} {
        result FAIL views_$corner "the constraints drive the ports"
    } elseif {$level eq "ostracod_arb" && [string first "read $stop_lib " [read_text $log]] < 0} {
        result FAIL views_$corner "the session did not read $stop_lib"
    } else {
        result PASS views_$corner "no port drivers[expr {$level eq {ostracod_arb} ? ", stop view $stop_lib" : {}}]"
    }
}

puts "handoff $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
