# escaped names lose their escape, as those of the netlist do
{
    gsub(/\\[^A-Za-z0-9_]/, "_")
}

# Conditional delays and timing checks are left out. Icarus stops reading
# the file at the first condition written with a single & (the flow's
# Liberty has them), and it checks no timing.
skip {
    depth += gsub(/\(/, "(") - gsub(/\)/, ")")
    if (depth <= 0)
        skip = 0
    next
}

/^ *\((COND|TIMINGCHECK)/ {
    depth = gsub(/\(/, "(") - gsub(/\)/, ")")
    skip = depth > 0
    next
}

# interconnect delays below limit
/^ *\(INTERCONNECT / {
    rise = $4
    fall = $5
    gsub(/[()]/, "", rise)
    gsub(/[()]/, "", fall)
    split(rise, rise_values, ":")
    split(fall, fall_values, ":")
    if (rise_values[3] < limit && fall_values[3] < limit)
        next
    kept++
}

# Icarus reads no bit of a bus in a path, so the SRAM read data takes
# the delays of bit 0 for the whole bus. The SRAM models give it a path
# from A_BIST_CLK too, for which the Liberty has no arc, so that it would
# keep the model's 1 ns. The RTL ties A_BIST_CLK to the macro's clock, so
# that path takes the same delays.
/^ *\(IOPATH A_CLK A_DOUT\[/ {
    if ($3 == "A_DOUT[0]") {
        sub(/A_DOUT\[0\]/, "A_DOUT")
        print
        sub(/A_CLK/, "A_BIST_CLK")
        print
    }
    next
}

{
    print
}

END {
    printf "link_stream: %d interconnect delays of %s ns and more\n", kept, limit > "/dev/stderr"
}
