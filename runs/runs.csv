run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,record
bank_synthesis_1,bank,synthesis,-0.019,-0.019,,,,9120.9,runs/bank_synthesis_1.rst
bank_placement_1,bank,placement,0.000,0.000,0.012,0,,9955.2,runs/bank_placement_1.rst
top_placement_1,top,placement,-0.097,-14.983,0.011,0,,155719.1,runs/top_placement.rst
top_placement_2,top,placement,0.022,0.000,0.012,0,,155719.1,runs/top_placement_2.rst
bank_layout_1,bank,gds,0.000,0.000,0.014,0,0,10644.8,runs/bank_layout_1.rst
bank_signoff_1,bank,signoff,0.000,0.000,0.014,0,0,10568.7,runs/bank_signoff_1.rst
