# ============================================================================
# gate_sim.tcl : cell models, netlist reading and Icarus runs
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]

proc fail_check {check message} {
  puts "FAIL  $message"
  puts "[string toupper [string map {_ " "} $check]] FAIL"
  exit 1
}

proc require_file {check path what} {
  if {$path eq "" || ![file isfile $path]} {
    fail_check $check "$what '$path' does not exist"
  }
  return $path
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Netlist contents
# ----------------------------------------------------------------------------

set identifier {(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
set keywords   {module endmodule input output inout wire reg assign always initial
                primitive specify function task supply0 supply1}

# Cell type of every instance, with its count
proc instance_types {text} {
  global identifier keywords
  set counts [dict create]
  foreach {-> type} [regexp -all -inline -line -- "^\\s*($identifier)\\s+$identifier\\s*\\(" $text] {
    if {$type in $keywords} continue
    dict incr counts $type
  }
  return $counts
}

proc defined_modules {text} {
  global identifier
  set names {}
  foreach {-> name} [regexp -all -inline -line -- "^\\s*(?:module|primitive)\\s+($identifier)" $text] {
    lappend names $name
  }
  return $names
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT cells. Each of the three threshold flavours
# that the netlists use gets a copy under its own suffix, written into the
# build folder, and every instance must then find a module.
proc cell_models {check out_dir netlist_texts} {
  if {[env_or FLOW_HOME ""] eq ""} {
    fail_check $check "FLOW_HOME is not set, so the kit's cell models cannot be found"
  }
  set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set sources [lsort [glob -nocomplain $kit/asap7sc7p5t_*_RVT_TT_*.v]]
  if {[llength $sources] != 5} {
    fail_check $check "expected the five RVT model files in $kit, found [llength $sources]"
  }
  lappend sources [require_file $check $kit/empty.v "kit model"]

  set kit_text ""
  foreach source $sources {
    append kit_text [read_text $source] "\n"
  }

  # Flop and latch outputs are delayed by 20 ps, because the clock tree is
  # simulated with zero delay and a capture behind a deeper branch would
  # otherwise see the data launched by the same edge.
  set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $kit_text \
                 {\1buf #0.02 (\2, \3);} kit_text]
  if {$delayed < 20} {
    fail_check $check "found only $delayed flop and latch outputs in the kit models"
  }

  set flavours {}
  foreach text $netlist_texts {
    foreach {-> flavour} [regexp -all -inline {_ASAP7_75t_([A-Za-z]+)\M} $text] {
      if {$flavour in {L R SL} && $flavour ni $flavours} {
        lappend flavours $flavour
      }
    }
  }

  set models {}
  set defined {}
  foreach flavour [lsort $flavours] {
    set path $out_dir/models/cells_$flavour.v
    set text [regsub -all {_ASAP7_75t_R\M} $kit_text "_ASAP7_75t_$flavour"]
    write_text $path $text
    lappend models $path
    lappend defined {*}[defined_modules $text]
  }

  foreach text $netlist_texts {
    lappend defined {*}[defined_modules $text]
  }
  set types [dict create]
  foreach text $netlist_texts {
    dict for {type count} [instance_types $text] {
      dict incr types $type $count
    }
  }
  set missing {}
  dict for {type count} $types {
    if {$type ni $defined} {
      lappend missing [format "%-28s %6d instances" $type $count]
    }
  }
  if {[llength $missing]} {
    foreach line $missing {
      puts "no model  $line"
    }
    fail_check $check "cell types without a model: [llength $missing]"
  }
  puts [format "models: all %d cell and module types have a model, flavours %s" \
          [dict size $types] [join [lsort $flavours] ", "]]
  return $models
}

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The kit models carry ifnone edge paths that Icarus reports and skips; they
# only matter with timing, which these runs do not use.
proc icarus {check out_dir top sources plusargs timeout} {
  set image $out_dir/$top.vvp
  set compile_log $out_dir/$top.compile.log
  file delete -force $image
  set start [clock seconds]
  if {[catch {exec iverilog -g2012 -s $top -o $image {*}$sources >& $compile_log}] \
      || ![file isfile $image]} {
    puts [exec tail -n 20 $compile_log]
    fail_check $check "Icarus did not compile $top, see $compile_log"
  }
  set compiled [clock seconds]

  set run_log $out_dir/$top.log
  set status [catch {exec timeout $timeout vvp -n $image {*}$plusargs > $run_log 2>@1} result options]
  set finished [clock seconds]
  file delete -force $image
  set output [read_text $run_log]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {$code eq "124"} {
      fail_check $check "simulation stopped after the time-out of $timeout s, see $run_log"
    }
    puts $output
    fail_check $check "simulation ended with status $code, see $run_log"
  }
  puts [format "run time: compile %d s, simulation %d s" \
          [expr {$compiled - $start}] [expr {$finished - $compiled}]]
  return $output
}
