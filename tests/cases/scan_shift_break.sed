# chain 1: a veto flop of jet 0 loses its scan enable, as behind a broken enable feedthrough
/^ SDFH[^ ]* \\jet\[0\]\.cut\/veto_left_high\[13\]\$_DFF_P_  (/{
:enable
/;/!{
N
b enable
}
s/\.SE([^)]*)/.SE(1'b0)/
}

# chain 2: the cone match flop of jet 0, lane 4 is stitched to its own functional input
/^ SDFH[^ ]* \\jet\[0\]\.lane_cone\[4\]\.cone\/match\$_DFF_P_  (/{
:stitch
/;/!{
N
b stitch
}
s/\.D(\([^)]*\))\(.*\)\.SI([^)]*)/.D(\1)\2.SI(\1)/
}
