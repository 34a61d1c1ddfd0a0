# Top ECO settings
# Of the top's 17,884 BUFx2, 8,721 come from setup and slew repair on long
# wires, where the hold-buffer footprint cost up to 690 ps. They take BUFx3
# in a free site beside them instead, since 6,000 cells moved by
# legalization had sent 14,152 nets back to the router. Repair aims 10 ps
# past setup.
set eco_in_place 1
set eco_setup_margin 10

# The route's last violations sit at the staging SRAMs' west pins, among
# kept wires. A violation that a call leaves takes the wires beside it
# along into the next call.
set eco_route_window_um 0.5
set eco_route_calls 4
set eco_route_give_up 20000

# The first round's misses (up to 89 ps) were nets routed anew around the
# crowded column beside the south-west bank, along global routes that had
# gone round the congestion of the first round: net23531 took 286.7 um
# where the closed layout has 65.8 um. Routed again from new global routes,
# it took 68.6 um.
set eco_detour_ratio 1.5

# On the base layout with spare gates, the detoured nets' new global routes
# missed pins, and all 19 nets were left open at one pin each, whatever the
# seed, the order or the tracks. The router's own repair of the routed
# layout took round 1's -80.1 ps and 25 slew misses to +1.1 ps and none,
# with no router violation, so it runs in place of the detours.
set eco_routed_repair 1

# Sign-off's extraction found one ring input 1.1 ps worse for hold at FF
# than the stage's timer (-0.8 against +0.3 ps), so the mending gives ends
# within 3 ps a hold buffer.
set eco_mend_hold_margin 3

# Sign-off's extraction found two hold buffers of the footprint that the
# update keeps (HB2xp67) 3.6 ps over the 320 ps slew limit at SS, where the
# stage's own extraction had them under it, so the top keeps 5% in hand.
set eco_slew_margin 5
