# ============================================================================
# slow_arcs.awk  Bad input of the view corner check: slow clock-to-output
# ============================================================================
# Copies a Liberty timing view and scales every value of the cell_rise and
# cell_fall tables of its rising_edge arcs by `scale`, as a view written with
# the slow corner loaded beside its own would show them.
#
# Run: awk -v scale=2 -f slow_arcs.awk VIEW.lib > COPY.lib

/timing\(\)/                        { edge = 0 }
/timing_type : rising_edge;/        { edge = 1 }
edge && /cell_(rise|fall)\(/        { table = 1 }
table && /values\(|^ *"/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) * scale)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
}
table && /\);/                      { table = 0 }
                                    { print }
