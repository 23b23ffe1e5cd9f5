# the clock-to-output of one output pin, late and early arcs, scaled by factor
index($0, "pin(\"" pin "\") {") {
    inside = 1
}
inside && /^    \}$/ {
    inside = 0
}
inside && /(cell_rise|cell_fall)\(/ {
    delay = 1
}
inside && delay && /values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), figures, ",")
    text = ""
    for (k = 1; k <= count; k++) {
        text = text (k > 1 ? ", " : "") sprintf("%.5f", figures[k] * factor)
    }
    $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
    delay = 0
    scaled++
}
{
    print
}
END {
    if (scaled != 4) {
        print "scaled " scaled " tables of " pin ", not 4" > "/dev/stderr"
        exit 1
    }
}
