run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,record
bank_synthesis_1,bank,synthesis,-0.019,-0.019,,,,9120.9,runs/bank_synthesis_1.rst
bank_placement_1,bank,placement,0.000,0.000,0.012,0,,9955.2,runs/bank_placement_1.rst
top_placement_1,top,placement,-0.097,-14.983,0.011,0,,155719.1,runs/top_placement.rst
top_placement_2,top,placement,0.022,0.000,0.012,0,,155719.1,runs/top_placement_2.rst
bank_layout_1,bank,gds,0.000,0.000,0.014,0,0,10644.8,runs/bank_layout_1.rst
bank_signoff_1,bank,signoff,0.000,0.000,0.014,0,0,10568.7,runs/bank_signoff_1.rst
top_layout_1,top,global_route,0.000,0.000,0.010,1,,155719.1,runs/top_layout_1.rst
bank_layout_2,bank,gds,0.000,0.000,0.011,0,0,10687.1,runs/top_layout_1.rst
top_layout_2,top,gds,0.000,0.000,0.003,0,0,155719.1,runs/top_layout_1.rst
top_signoff_1,top,signoff,0.000,0.000,-0.069,0,154,155719.1,runs/top_signoff_1.rst
top_layout_3,top,gds,0.000,0.000,0.009,2,0,155719.1,runs/top_layout_1.rst
top_signoff_2,top,signoff,0.000,0.000,0.008,2,1098,155719.1,runs/top_signoff_1.rst
top_layout_4,top,route,-0.029,-0.161,0.009,1,2,155719.1,runs/top_layout_1.rst
top_layout_5,top,gds,0.000,0.000,0.012,1,0,155719.1,runs/top_layout_1.rst
top_signoff_3,top,signoff,0.000,0.000,0.011,1,0,155719.1,runs/top_signoff_1.rst
bank_signoff_2,bank,signoff,0.000,0.000,0.011,0,0,15965.7,runs/bank_signoff_2.rst
top_layout_6,top,gds,-0.002,-0.002,0.003,0,0,155719.1,runs/top_layout_2.rst
top_signoff_4,top,signoff,0.000,0.000,0.003,0,0,155719.1,runs/top_signoff_2.rst
top_layout_7,top,gds,0.000,0.000,0.001,0,0,155719.1,runs/top_layout_3.rst
top_signoff_5,top,signoff,0.000,0.000,0.001,0,0,155719.1,runs/top_layout_3.rst
bank_eco_1,bank,signoff,0.000,0.000,0.013,0,0,15965.7,runs/eco_1.rst
top_eco_4,top,route,-0.007,-0.007,0.000,0,52,155719.1,runs/eco_1.rst
top_eco_5,top,legalize,,,,,,155719.1,runs/eco_2.rst
top_eco_6,top,route,,,,0,29,155719.1,runs/eco_2.rst
top_eco_7,top,route,-0.089,,0.000,0,6111,155719.1,runs/eco_2.rst
top_eco_8,top,route,-0.008,,0.000,0,10874,155719.1,runs/eco_2.rst
top_eco_9,top,eco,0.002,0.000,0.000,0,0,155719.1,runs/eco_2.rst
top_layout_8,top,gds,0.000,0.000,0.001,0,0,155719.1,runs/top_spares.rst
top_signoff_6,top,signoff,0.000,0.000,0.001,0,0,155719.1,runs/top_spares.rst
top_eco_10,top,route,,,,0,19,155719.1,runs/eco_3.rst
top_eco_11,top,route,,,,0,7513,155719.1,runs/eco_3.rst
top_eco_12,top,route,,,,0,6948,155719.1,runs/eco_3.rst
top_eco_13,top,route,,,,0,19,155719.1,runs/eco_3.rst
top_eco_14,top,route,,,,0,25,155719.1,runs/eco_3.rst
top_eco_15,top,legalize,0.000,0.000,0.004,0,,155719.1,runs/eco_3.rst
top_eco_16,top,eco,0.000,0.000,0.004,0,0,155719.1,runs/eco_3.rst
top_eco_signoff_3,top,signoff,0.000,0.000,0.003,0,0,155719.1,runs/eco_3.rst
release_2_bank,bank,signoff,0.000,0.000,0.011,0,0,15965.7,runs/release_2.rst
release_2_bank_eco,bank,signoff,0.000,0.000,0.013,0,0,15965.7,runs/release_2.rst
release_2_top,top,signoff,0.000,0.000,0.001,0,0,155719.1,runs/release_2.rst
release_2_top_eco,top,signoff,0.000,0.000,0.003,0,0,155719.1,runs/release_2.rst
scan_order_A,top,final,0.000,0.000,0.001,0,0,155719.1,runs/scan_order_1.rst
scan_order_A_eco,top,eco,0.000,0.000,0.005,0,0,155719.1,runs/scan_order_1.rst
scan_order_B_bank,bank,final,0.000,0.000,0.012,0,0,15965.7,runs/scan_order_1.rst
scan_order_B_top,top,final,0.000,0.000,0.002,0,0,155719.1,runs/scan_order_1.rst
scan_order_C,top,final,0.000,0.000,0.001,0,0,155719.1,runs/scan_order_1.rst
scan_order_C_eco,top,eco,0.000,0.000,0.012,0,0,155719.1,runs/scan_order_1.rst
hold_margin_trial,bank,final,0.000,0.000,0.010,0,0,15965.7,runs/hold_margin_1.rst
buffers_I_top,top,final,0.000,0.000,0.009,0,0,155719.1,runs/buffers_1.rst
buffers_J_top,top,final,0.000,0.000,0.006,0,0,155719.1,runs/buffers_1.rst
buffers_K_top,top,final,0.000,0.000,0.006,0,0,155719.1,runs/buffers_1.rst
buffers_L_top,top,final,0.000,0.000,0.007,0,0,155719.1,runs/buffers_1.rst
buffers_M_top,top,final,0.000,0.000,0.007,0,0,155719.1,runs/buffers_1.rst
buffers_O_bank,bank,final,0.000,0.000,0.010,0,0,15965.7,runs/buffers_1.rst
buffers_O_top,top,final,0.000,0.000,0.007,0,0,155719.1,runs/buffers_1.rst
buffers_O_bank_eco,bank,eco,0.000,0.000,0.011,0,0,15965.7,runs/buffers_1.rst
buffers_O_top_eco,top,eco,0.000,0.000,0.008,0,0,155719.1,runs/buffers_1.rst
release_3_bank,bank,signoff,0.000,0.000,0.009,0,0,15965.7,runs/release_3.rst
release_3_bank_eco,bank,signoff,0.000,0.000,0.010,0,0,15965.7,runs/release_3.rst
release_3_top,top,signoff,0.000,0.000,0.007,0,0,155719.1,runs/release_3.rst
release_3_top_eco,top,signoff,0.000,0.000,0.006,0,0,155719.1,runs/release_3.rst
mended_1_bank,bank,signoff,0.000,0.000,0.009,0,0,15965.7,runs/mended_rtl_1.rst
mended_1_bank_eco,bank,signoff,0.000,0.000,0.010,0,0,15965.7,runs/mended_rtl_1.rst
mended_1_top,top,signoff,0.000,0.000,0.001,0,0,155719.1,runs/mended_rtl_1.rst
mended_1_top_eco,top,signoff,0.000,0.000,0.005,0,0,155719.1,runs/mended_rtl_1.rst
mended_2_top,top,signoff,0.000,0.000,0.007,0,0,155719.1,runs/mended_rtl_1.rst
mended_2_top_eco,top,signoff,0.000,0.000,0.007,0,0,155719.1,runs/mended_rtl_1.rst
