# ============================================================================
# slow_divider.awk  A divided clock file with the slow latency up to the divider
# ============================================================================
# Reads a file of scripts/divided_clock_hold.tcl and writes it as a session
# would if cfg_clk took the slow corner's latency up to its divider at FF:
# cfg_clk later by 'shift' ps. part=latency moves
# cfg_clk's source and whole latency; part=hold lowers the hold slack of every
# end that clk launches and cfg_clk captures, whose capture edge comes later.
# usage: awk -v shift=PS -v part=latency|hold -f slow_divider.awk FILE
part == "latency" && ($1 == "source" || $1 == "latency") && $2 == "cfg_clk" {
    printf "%s %s %.3f %.3f\n", $1, $2, $3 + shift, $4 + shift
    next
}
part == "hold" && $1 == "hold" && $3 == "cfg_clk" && $4 == "clk" {
    printf "%s %s %s %s %s %.3f\n", $1, $2, $3, $4, $5, $6 - shift
    next
}
{ print }
