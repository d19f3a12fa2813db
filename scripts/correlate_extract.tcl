# ============================================================================
# correlate_extract.tcl  Extraction of a routed level with chosen settings
# ============================================================================

# The database is read and never written. Cut resistance comes from the kit's
# via values, which sign-off puts on the cut layers before it extracts, since
# the technology LEF gives none.
set level    $::env(CORR_LEVEL)
set database $::env(CORR_DATABASE)
set spef     $::env(CORR_SPEF_OUT)
set options  [expr {[info exists ::env(CORR_EXTRACT_ARGS)] ? $::env(CORR_EXTRACT_ARGS) : {}}]
set cuts     [expr {[info exists ::env(CORR_CUTS)] ? $::env(CORR_CUTS) : 1}]
set corners  SS
file mkdir [file dirname $spef]

source flow/$level/setup.tcl
read_db $database
set_kit_rc

# Kit's via resistance, kilohm per cut in its RC file
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts "cut [$layer getName] [$layer getResistance] ohm as read"
    }
}
if {$cuts} {
    set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
            [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
            puts "cut $name [expr {$kilohms * 1000.0}] ohm set"
        }
    }
    close $channel
}

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules {*}$options
write_spef $spef
