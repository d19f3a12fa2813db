# ============================================================================
# drop_net.awk  SPEF copy without its first loaded net
# ============================================================================

/^\*D_NET/ && !dropped {
    held    = $0 "\n"
    name    = $2
    holding = 1
    loaded  = 0
    next
}

holding {
    held = held $0 "\n"
    if ($1 == "*I" && $3 == "I") {
        loaded = 1
    }
    if ($1 == "*END") {
        holding = 0
        if (loaded) {
            dropped = 1
            print "dropped net " name > "/dev/stderr"
        } else {
            printf "%s", held
        }
    }
    next
}

{ print }

END {
    if (!dropped) {
        print "no loaded net found" > "/dev/stderr"
        exit 1
    }
}
