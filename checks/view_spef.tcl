# ----------------------------------------------------------------
# view_spef.tcl  Parasitics of every routed net of the netlist
# ----------------------------------------------------------------

proc finish {passed figure {code ""}} {
  puts "view_spef: [expr {$passed ? "PASS" : "FAIL"}] $figure"
  exit [expr {$code ne "" ? $code : ($passed ? 0 : 1)}]
}

proc counted {count things} {
  expr {$count == 1 ? "1 [string trimright $things s]" : "$count $things"}
}

foreach name {SPEF_NETLIST SPEF_FILE SPEF_LIBS SPEF_TOP} {
  if {![info exists env($name)]} {
    finish 0 "could not run, $name is not set" 2
  }
}
foreach path [concat $env(SPEF_NETLIST) $env(SPEF_FILE) $env(SPEF_LIBS)] {
  if {![file isfile $path]} {
    finish 0 "could not run, $path is missing" 2
  }
}

# ================================================================
# Netlist and parasitics
# ================================================================

# Output of a command as text. The timer's own wrapper for this hides the
# command's errors, so a failed command would read as an empty report.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    finish 0 "could not run, $error" 2
  }
  return $text
}

foreach lib $env(SPEF_LIBS) {
  read_liberty $lib
}
read_verilog $env(SPEF_NETLIST)
link_design $env(SPEF_TOP)

# A D_NET that names a net, instance or pin the netlist lacks is only a
# warning to the reader, so its messages are kept and counted
set messages [captured [list read_spef $env(SPEF_FILE)]]
set strangers 0
foreach line [split $messages \n] {
  if {$line eq ""} continue
  puts $line
  if {[string match "*not found*" $line]} {
    incr strangers
  }
}

# ================================================================
# Unannotated drivers
# ================================================================

set text [captured {report_parasitic_annotation -report_unannotated}]

set part none
set counts {}
set missing {}
set partial {}
set wireless 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set part missing
    dict set counts missing $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set part partial
    dict set counts partial $count
    continue
  }
  if {$part eq "none"} {
    finish 0 "could not run, unparsed line '$line'" 2
  }

  # A driver without a net, or whose net reaches no other pin and no port,
  # has no wire, so the extractor writes no D_NET for it. The timer gives
  # such a pin the net NULL.
  set pin [get_pins -quiet $line]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $line]
    if {$port eq ""} {
      finish 0 "could not run, no pin or port $line" 2
    }
    set net [get_nets -quiet $line]
  }
  if {$part eq "missing" && $pin ne "" && ($net in {"" NULL}
      || ([llength [get_pins -quiet -of_objects $net]] == 1
          && [llength [get_ports -quiet -of_objects $net]] == 0))} {
    incr wireless
  } elseif {$part eq "missing"} {
    lappend missing $line
  } else {
    lappend partial $line
  }
}
if {![dict exists $counts missing] || ![dict exists $counts partial]} {
  finish 0 "could not run, the annotation report lacks its counts" 2
}
if {[dict get $counts missing] != $wireless + [llength $missing]
    || [dict get $counts partial] != [llength $partial]} {
  finish 0 "could not run, the annotation report lists other counts than it states" 2
}

# ================================================================
# Result
# ================================================================

foreach name [lrange $missing 0 9] {
  puts "unannotated: $name"
}
foreach name [lrange $partial 0 9] {
  puts "partial: $name"
}
set figure "[counted [llength [get_nets *]] nets],\
  [counted [llength $missing] {unannotated drivers}] and [llength $partial] partly annotated,\
  [counted $strangers {SPEF names}] missing from the netlist,\
  [counted $wireless {drivers}] without wires"
finish [expr {[llength $missing] == 0 && [llength $partial] == 0 && $strangers == 0}] $figure
