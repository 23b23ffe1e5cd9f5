# kit LEF
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# netlist to database
read_verilog $::env(NETLIST)
link_design $::env(TOP)
write_db $::env(DB)
