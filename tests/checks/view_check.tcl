set mode $::env(MODE)
set kinds $::env(KINDS)
suppress_msg 1212
# times in the session's unit (the first library's), as the path ends' properties give them; view_check.py
# scales them by per_ns
proc slack_ps {path_end} {
  return [get_property $path_end slack]
}
proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [slack_ps [lindex $ends 0]]
}

proc read_libraries {} {
  foreach lib [split [string trim [read [open $::env(LIBERTY)]]] "\n"] {
    read_liberty $lib
  }
  puts "VIEW per_ns [sta::time_sta_ui 1e-9]"
}

# ---------------------------------------------------------------------------------------------------------
if {$mode eq "flat"} {
  read_libraries
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design rae_quad
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(SDC)
  # the slices' array macros take the derate of the slice's SDC, as in flat timing
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $::env(SPEF)

  proc slice_of {name} {
    if {[regexp {^(u_slice\d+)/} $name -> slice]} {
      return $slice
    }
    return ""
  }
  # the slice pin between a pin inside the slice and one outside it
  proc slice_pin {inside outside} {
    set top [[$outside net] highest_connected_net]
    set found {}
    set terms [[$inside net] term_iterator]
    while {[$terms has_next]} {
      set pin [[$terms next] pin]
      if {[[$pin net] highest_connected_net] eq $top} {
        lappend found [get_full_name $pin]
      }
    }
    $terms finish
    return $found
  }
  proc crossing {path_end slice direction} {
    set start [get_full_name [get_property $path_end startpoint]]
    set pins [lreverse [[$path_end path] pins]]
    while {[llength $pins] && [get_full_name [lindex $pins 0]] ne $start} {
      set pins [lrange $pins 1 end]
    }
    set found {}
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
      set a [slice_of [get_full_name $from]]
      set b [slice_of [get_full_name $to]]
      if {$direction eq "into" && $a ne $slice && $b eq $slice} {
        set found [slice_pin $to $from]
      }
      if {$direction eq "out" && $a eq $slice && $b ne $slice && $found eq ""} {
        set found [slice_pin $from $to]
      }
    }
    if {[llength $found] != 1} {
      error "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]] crosses $slice $direction at [llength $found] pins"
    }
    return [lindex $found 0]
  }
  proc start_object {path_end} {
    set pin [get_property $path_end startpoint]
    return [expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [$pin instance]]}]
  }

  foreach kind $kinds {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      foreach {direction side} {into input out output} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay $delay -through [get_pins $slice/* -filter "direction == $side"] \
                            -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
          set start [get_full_name [get_property $path_end startpoint]]
          set end [get_full_name [get_property $path_end endpoint]]
          set inside [expr {$direction eq "out" ? [slice_of $start] : [slice_of $end]}]
          set outside [expr {$direction eq "out" ? [slice_of $end] : [slice_of $start]}]
          # paths from one slice into another are left to the slice that the quad's analysis ends in
          if {$inside eq $slice && $outside eq ""} {
            set worst $path_end
            break
          }
        }
        if {$worst eq ""} {
          puts "VIEW flat $kind $slice $direction none"
          continue
        }
        set pin [crossing $worst $slice $direction]
        set start [start_object $worst]
        set end [get_full_name [get_property $worst endpoint]]
        if {$direction eq "into"} {
          set own [list -from $start -through $pin]
        } else {
          set own [list -through $pin -to $end]
        }
        puts "VIEW flat $kind $slice $direction [slack_ps $worst] $start $pin $end [join $own]"
        report_checks -path_delay $delay -from [get_property $worst startpoint] -through [sta::find_pin $pin] \
          -to [get_property $worst endpoint] -fields {slew cap} -digits 1 >> $::env(REPORTS)/flat_paths.txt
      }
    }
  }
  # every slice input's worst hold path from outside the slice, at each endpoint inside it
  # and, since setup arcs depend on the edge at the pin (record 013), the worst setup path too
  if {[info exists ::env(PINS)] && $::env(PINS)} {
    foreach {delay kind} {min hold max setup} {
      foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        set worst {}
        foreach path_end [find_timing_paths -path_delay $delay -through [get_pins $slice/* -filter "direction == input"] \
                            -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
          if {[slice_of [get_full_name [get_property $path_end endpoint]]] ne $slice
              || [slice_of [get_full_name [get_property $path_end startpoint]]] eq $slice} {
            continue
          }
          set pin [crossing $path_end $slice into]
          set slack [slack_ps $path_end]
          if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
            dict set worst $pin $slack
          }
        }
        dict for {pin slack} $worst {
          puts "VIEW flat pin $kind $pin $slack"
        }
      }
    }
  }
  exit
}

# ---------------------------------------------------------------------------------------------------------
# port groups of the quad
set groups {sl* tkn_* dl_* axi_*}
proc port_groups {kinds} {
  foreach kind $kinds {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    foreach group $::groups {
      foreach {direction side option} {in input -from out output -to} {
        set ports [get_ports -quiet -filter "direction == $side" $group]
        if {![llength $ports]} {
          puts "VIEW $::mode port $kind $group $direction noports"
          continue
        }
        puts "VIEW $::mode port $kind $group $direction [worst -path_delay $delay $option $ports]"
        report_checks -path_delay $delay $option $ports -fields {slew cap} -digits 1 >> $::env(REPORTS)/${::mode}_ports.txt
      }
    }
  }
}

if {$mode eq "own"} {
  read_db $::env(DATABASE)
  read_libraries
  read_liberty $::env(ABSTRACT)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)

  # the port budgets' reference registers, early and late arrival of their rising clock
  sta::worst_slack_cmd max
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    foreach side {min max} {
      set times {}
      dict for {k time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $k 0] eq $clock && [lindex $k 2] eq "rise"} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        error "no $side arrival of $clock at $label"
      }
      set value [tcl::mathfunc::$side {*}$times]
      puts "VIEW own reference $clock $side $label [sta::time_sta_ui $value]"
    }
  }

  if {$::env(EDGES) ne ""} {
    foreach line [split [string trim [read [open $::env(EDGES)]]] "\n"] {
      lassign $line kind slice direction
      set command {}
      foreach {option name} [lrange $line 3 end] {
        set object [sta::find_pin $name]
        if {$object eq "NULL"} {
          set object [sta::find_instance $name]
        }
        if {$object eq "NULL"} {
          error "no pin or instance $name in the quad"
        }
        lappend command $option $object
      }
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      puts "VIEW own $kind $slice $direction [worst -path_delay $delay {*}$command]"
      report_checks -path_delay $delay {*}$command -fields {slew cap} -digits 1 >> $::env(REPORTS)/own_paths.txt
    }
  }
  # the hold slack at every slice input, a check of the slice's view
  if {[info exists ::env(PINS)] && $::env(PINS)} {
    foreach pin [get_pins u_slice*/* -filter "direction == input"] {
      foreach {property kind} {slack_min hold slack_max setup} {
        set slack [get_property $pin $property]
        if {$slack ne "" && abs($slack) < 1e6} {
          puts "VIEW own pin $kind [get_full_name $pin] $slack"
        }
      }
    }
  }
  port_groups $kinds
  exit
}

# ---------------------------------------------------------------------------------------------------------
# The quad's SDC with its port budgets moved from the reference registers, which the view does not have, to
# the clock port: the early and late arrival at each reference, as the quad's own analysis has them.
# REFERENCES holds {clock {min TIME max TIME}}. Clocks are propagated after it, so that a view's clock tree
# delays count as in the quad. The ports get no drivers, as when the view was written: its clock arcs start
# at an ideal edge.
proc read_shifted_sdc {} {
  set ::references $::env(REFERENCES)
  rename set_input_delay ::view_check_set_input_delay
  rename set_output_delay ::view_check_set_output_delay
  proc ::shifted {command output arguments} {
    set clock ""
    set side ""
    set kept {}
    set positional {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr i]]; lappend kept -clock $clock }
        -reference_pin { error "view_check: a reference pin is left in the shifted constraints" }
        -max - -min { set side [string range $word 1 end]; lappend kept $word }
        default {
          if {[string match -* $word]} { lappend kept $word } else { lappend positional $word }
        }
      }
    }
    lassign $positional delay objects
    if {$clock ne "" && [dict exists $::references $clock]} {
      if {$side eq ""} {
        error "view_check: a port budget of $clock without -max or -min"
      }
      # input: launched at the reference's late (setup) or early (hold) arrival; output: captured at the
      # reference's early (setup) or late (hold) arrival
      if {!$output} {
        set delay [expr {$delay + [dict get $::references $clock $side]}]
      } else {
        set delay [expr {$delay - [dict get $::references $clock [expr {$side eq "max" ? "min" : "max"}]]}]
      }
    }
    $command {*}$kept $delay $objects
  }
  proc ::set_input_delay {args} { shifted ::view_check_set_input_delay 0 $args }
  proc ::set_output_delay {args} { shifted ::view_check_set_output_delay 1 $args }
  set ::clock_tree_built 0
  set ::timing_model 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# the routed quad through the slices' views under the shifted budgets
if {$mode eq "shifted"} {
  read_db $::env(DATABASE)
  read_libraries
  read_liberty $::env(ABSTRACT)
  read_spef $::env(SPEF)
  read_shifted_sdc
  read_spef $::env(SPEF)
  set_clock_uncertainty -setup $::env(PIN_SETUP) [get_pins u_slice*/clk_core]
  set_clock_uncertainty -hold $::env(PIN_HOLD) [get_pins u_slice*/clk_core]
  port_groups $kinds
  exit
}

if {$mode eq "wrapper"} {
  read_libraries
  read_liberty $::env(QUAD_VIEW)
  read_verilog $::env(NETLIST)
  link_design quad_wrapper
  read_shifted_sdc
  set_timing_derate -early -cell_delay $::env(VIEW_EARLY) [get_lib_cells */rae_quad]
  port_groups $kinds
  exit
}
error "view_check.tcl: no mode $mode"
