name,figure,value
uoq,cell_area_um2,6134.13
uoq,core_area_um2,16799.2
uoq,die_area_um2,17090.3
uoq,hold_slack_ns,0.005028
uoq,period_ns,1.111
uoq,power_mw,89.9326
uoq,setup_slack_ns,0.165343
uoq,synth_cells,32789
uoq,wire_length_um,580205
