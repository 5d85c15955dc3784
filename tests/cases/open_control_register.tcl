# ============================================================================
# open_control_register.tcl : bad netlist for the four-state check
# ============================================================================

# Leaves the D input of the register behind one control output open, so
# that the register never leaves X. The four-state check must refuse that
# output.

source [file join [file dirname [info script]] .. .. scripts gate_sim.tcl]

set netlist $::env(NETLIST)
set module  $::env(MODULE)
set port    $::env(PORT)
set out     $::env(OUT)

set cell_outputs {Y QN Q GCLK H L CON SN}

proc quote_re {text} {
  regsub -all {[][{}()*+?.\\^$|]} $text {\\&}
}

proc stop {message} {
  puts $message
  exit 1
}

# Start and end of a module's text
proc module_span {text name} {
  if {![regexp -indices "(?:^|\\n)\\s*module\\s+[quote_re $name]\\s*\\(" $text match]} {
    stop "module $name is not in the netlist"
  }
  set end [string first "endmodule" $text [lindex $match 1]]
  return [list [lindex $match 0] $end]
}

proc module_outputs {text span} {
  set body [string range $text {*}$span]
  set names {}
  foreach {-> name} [regexp -all -inline {output\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)} $body] {
    lappend names $name
  }
  return $names
}

# The instance that drives a net inside a module, with the statement's span,
# or an assign source
proc driver {text span net} {
  global cell_outputs
  lassign $span first last
  set pattern "\\.(\\w+)\\(\\s*[quote_re $net]\\s*\\)"
  set start $first
  while {[regexp -indices -start $start $pattern $text match pin] && [lindex $match 0] < $last} {
    set start [expr {[lindex $match 1] + 1}]
    set statement [expr {[string last ";" $text [lindex $match 0]] + 1}]
    set header [string range $text $statement [lindex $match 0]]
    if {![regexp {^\s*(?:\(\*[^*]*\*\)\s*)*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(} $header -> type name]} {
      continue
    }
    set pin [string range $text {*}$pin]
    set is_output [expr {$pin in $cell_outputs}]
    if {![string match *_ASAP7_75t_* $type]} {
      set is_output [expr {$pin in [module_outputs $text [module_span $text $type]]}]
    }
    if {$is_output} {
      set end [expr {[string first ");" $text $statement] + 1}]
      return [list instance $type $name $pin [list $statement $end]]
    }
  }
  set assign "assign\\s+[quote_re $net]\\s*=\\s*(\\\\\\S+|\[\\w\\\[\\\]:\]+)\\s*;"
  if {[regexp -indices -start $first $assign $text match source] && [lindex $match 0] < $last} {
    return [list assign [string trim [string range $text {*}$source]]]
  }
  return {}
}

proc connection {text span pin} {
  set statement [string range $text {*}$span]
  if {![regexp "\\.$pin\\(\\s*(\\\\\\S+|\[^\\s()\]+)\\s*\\)" $statement -> net]} {
    stop "no connection on pin $pin in '[string range $statement 0 80]'"
  }
  return [string trim $net]
}

# ----------------------------------------------------------------------------
# Trace from the port to its register
# ----------------------------------------------------------------------------

set text [read_text $netlist]
set span [module_span $text $module]
set net  $port
set path $port

for {set step 0} {$step < 64} {incr step} {
  set found [driver $text $span $net]
  if {$found eq ""} {
    stop "no driver of $net in $module"
  }
  if {[lindex $found 0] eq "assign"} {
    set net [lindex $found 1]
    continue
  }
  lassign $found -> type name pin statement
  if {[regexp {^(BUF|HB|INV|CKINV)} $type]} {
    set net [connection $text $statement A]
    lappend path "$name ($type)"
    continue
  }
  if {[regexp {^(SDF|DFF)} $type]} {
    break
  }
  if {![string match *_ASAP7_75t_* $type]} {
    set module $type
    set span [module_span $text $module]
    set net $pin
    lappend path $name
    continue
  }
  stop "$port is driven by $type $name, not by a register"
}
if {![regexp {^(SDF|DFF)} $type]} {
  stop "no register found behind $port"
}

# ----------------------------------------------------------------------------
# Open its D input
# ----------------------------------------------------------------------------

set flop [string range $text {*}$statement]
if {![regsub {\.D\(\s*(\\\S+ |[^\s()]+)\s*\)} $flop {.D(fault_open_d)} flop]} {
  stop "register $name has no D connection"
}
set text [string replace $text {*}$statement "\n wire fault_open_d;$flop"]
write_text $out $text

puts "opened the D input of [string map {\\ ""} [string trim $name]] ($type) behind $port,\
      through [string map {\\ ""} [join $path { <- }]]"
