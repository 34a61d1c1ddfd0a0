# Worst path of every endpoint of a hand-off view, and the clocks at its
# registers, timed in a plain session from its netlist, Liberty, parasitics
# and SDC

# The hand-off SDC must stand on its own, so nothing of the sign-off
# installation may be sourced here. The SDC is also searched for its path
# below, since the timer's own include command cannot be wrapped: its
# exception commands look up the frames of their caller.
rename source source_file
proc source {args} {
  set file [file normalize [lindex $args end]]
  if {[string match /opt/signoff/* $file]} {
    error "$file is part of the sign-off installation, which a hand-off SDC must not need"
  }
  uplevel 1 [list source_file {*}$args]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc abort {reason} {
  puts "handoff port timing: $reason"
  exit 1
}

set netlist [setting HANDOFF_NETLIST]
set cell [setting HANDOFF_CELL]
set tag [setting HANDOFF_CORNER]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set rows_file [setting HANDOFF_ROWS]
set macros [setting HANDOFF_MACROS]
set extra_libs [expr {[info exists ::env(HANDOFF_EXTRA_LIBERTY)] ? $::env(HANDOFF_EXTRA_LIBERTY) : ""}]

# Liberty as the flow reads it, or as the late kit update replaces it
source [file dirname [info script]]/../flow/kit.tcl
if {[info exists ::env(KIT_UPDATE_DIR)] && $::env(KIT_UPDATE_DIR) ne ""} {
  source [file normalize $::env(KIT_UPDATE_DIR)]/kit_update.tcl
}
set libs {}
foreach vt {L SL} { lappend libs {*}[kit_cell_libs $vt $tag] }
foreach macro $macros { lappend libs [kit_macro_lib $macro] }
lappend libs {*}$extra_libs

# The hand-off folder's copy of a kit file, named after it with _icg,
# stands in for it.
set handoff_dir [file dirname [file normalize $netlist]]
set libs [lmap lib $libs {
  set copy $handoff_dir/[regsub {\.lib(\.gz)?$} [file tail $lib] ""]_icg.lib
  expr {[file exists $copy] ? $copy : $lib}
}]
foreach lib $libs { puts "liberty $lib" }

set missing {}
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { abort "missing inputs: $missing" }

set handle [open $sdc]
set named [regexp -line -inline {^.*/opt/signoff.*$} [read $handle]]
close $handle
if {[llength $named]} { abort "$sdc names the sign-off installation: [string trim [lindex $named 0]]" }

# Reads
# Every message of a read fails the run, except the kit's own Liberty
# warning 1212 and the black boxes made for fill, decap and tap cells,
# which have no timing view.
suppress_msg 1212
set read_messages 0
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {[regexp {module (FILLER|DECAP|TAPCELL)\w* not found} $line]} continue
    puts $line
    incr ::read_messages
  }
  if {$failed} { abort "[lindex $script 0] stopped: $message" }
}

foreach lib $libs { quietly [list read_liberty $lib] }
quietly [list read_verilog $netlist]
quietly [list link_design $cell]
quietly [list read_spef $spef]
quietly [list read_sdc $sdc]
set_propagated_clock [all_clocks]
if {$read_messages} { abort "$read_messages messages while reading" }

# Rows: side, endpoint, startpoint, slack (ps), launch and capture clock,
# the worst path of every endpoint
set_cmd_units -time ps
set rows [open $rows_file.part w]
set count 0
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $ends]} { abort "no $side paths" }
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $rows [join [list $side [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]] [format %.4f [get_property $end slack]] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
    incr count
  }
}

# Registers: clock pin, clocks that reach it, and the late arrival of each
# clock edge there (-INF where no edge arrives)
foreach pin [all_registers -clock_pins] {
  puts $rows [join [list register [get_full_name $pin] [llength [get_property $pin clocks]] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] \t]
}
puts $rows end
close $rows
file rename -force $rows_file.part $rows_file
puts "handoff port timing: $count endpoints in $rows_file"
