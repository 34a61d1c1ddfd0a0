# A buffer at every switching input port
# Sourced by the clock tree and routing stages after timing repair, which
# can hang a port's loads back on the port itself (fill_valid once drove its
# clock gate directly). Such a port gets a buffer in front of all its loads.

set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
set added_port_buffers 0
foreach port [all_inputs] {
  set port_name [get_name $port]
  if {$port_name in $clock_ports} continue
  set net [[[block] findBTerm $port_name] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  # Names without the bus brackets, which the extraction's names of a
  # SPEF would escape and sign-off would then not find
  set name [string map {[ _ ] {}} $port_name]_port
  insert_buffer -buffer_cell $port_buffer -net $port_name -buffer_name $name -net_name $name
  incr added_port_buffers
}
puts "Port buffers added: $added_port_buffers"
