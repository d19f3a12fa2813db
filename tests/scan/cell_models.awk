# ============================================================================
# cell_models.awk  Kit RVT cell models renamed to one threshold voltage
# ============================================================================

# The kit has Verilog models of its RVT cells only; the LVT and SLVT cells
# have the same functions. Run with -v vt=L or vt=SL on each model file.
# The clock gate ICGx1_ASAP7_75t_L is left out, since tb/models has its own.

# Register outputs get 50 ps, so that a flop behind a gated or derived clock,
# which rises some zero-delay steps after clk, never takes new data on the
# edge.

/^module / {
    sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
    name = $2
    sub(/[ (;].*/, "", name)
    skip     = (name == "ICGx1_ASAP7_75t_L")
    register = (name ~ /^(SDF|DFF|DLL|DHL)/)
}

skip {
    if ($0 ~ /^endmodule/) {
        skip = 0
    }
    next
}

register && /^[ \t]*buf \(Q/ {
    sub(/buf \(/, "buf #(0.05) (")
}

{
    print
}
