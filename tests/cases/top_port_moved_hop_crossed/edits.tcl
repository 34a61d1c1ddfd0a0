# miss_valid moved from the west edge to the south edge, under the south arm
set term [[block] findBTerm miss_valid]
foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 159988 0 160012 200
$pin setPlacementStatus PLACED

# Chains 4 and 7 crossed at the first bank: chain 4 (core_clk) enters the
# bank's ring_clk chain and chain 7 its first core_clk chain.
set bank [[block] findInst u_bank0]
set core_in [$bank findITerm {scan_in[0]}]
set ring_in [$bank findITerm {scan_in[3]}]
set core_net [$core_in getNet]
set ring_net [$ring_in getNet]
$core_in disconnect
$ring_in disconnect
$core_in connect $ring_net
$ring_in connect $core_net
