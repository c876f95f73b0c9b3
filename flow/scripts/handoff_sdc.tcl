# Sign-off counts each port budget from the register nearest the mean clock arrival at each corner, one
# corner a session. A hand-off SDC serves every corner, so the arrivals are measured one corner a session
# (STEP=arrivals) and the file is then written at SS (STEP=write) with one reference register a clock.
set design $::env(LEVEL)
set kit $::env(KIT)
set out $::env(OUT)
set step $::env(STEP)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set work $::env(WORK)
source flow/levels/$design.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $work

read_db $out/final.odb

# OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE is held at 1 (shift mode holds
# SE), because the condition on its falling-only arc disables the default arc. Sign-off reads the kit's
# sequential libraries without that condition, so this session reads a copy without it too; it would
# otherwise leave the registers behind the gates out of the mean clock arrival.
proc mended {lib work} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $lib
  }
  set copy $work/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# one corner, standard cells first so that their units (ps, fF) rule, as load.tcl reads them
suppress_message STA 1212
foreach lib [split [string trim [read [open $kit/lib/$corner.list]]] "\n"] {
  if {[string match asap7sc7p5t_* [file tail $lib]]} {
    read_liberty [mended $lib $work]
  }
}
foreach macro $macros {
  read_liberty $kit/lib/$corner/$macro.lib
}
foreach block $hard_blocks {
  read_liberty [file dirname $out]/$block/abstract/${block}_$corner.lib
}

# the parasitics before the constraints, so that the budgets refer to the right register, and again after them
# for the ports' loads, as sign-off reads them
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $out/final.spef

# {clock {pin {early late}}} of the registers that the clock reaches upright, and {clock mean}, in ps: what
# at_mean_arrival ranks, at this corner
proc rising {pin clock side} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key name - edge
    if {$name eq $clock && $edge eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  return ""
}
if {$step eq "arrivals"} {
  set handle [open $::env(ARRIVALS).new w]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      continue
    }
    if {[dict size $means] != 1} {
      error "handoff_sdc: expected one corner, found [dict keys $means]"
    }
    puts $handle [list mean $name [sta::time_sta_ui [lindex [dict values $means] 0]]]
    foreach pin [dict keys $pins] {
      set early [rising $pin $name min]
      set late [rising $pin $name max]
      if {$early ne "" && $late ne ""} {
        puts $handle [list register $name [sta::get_full_name $pin] $early $late]
      }
    }
  }
  close $handle
  file rename -force $::env(ARRIVALS).new $::env(ARRIVALS)
  exit
}

# each clock's reference register over the corners' arrivals
set corners {}
set means {}
set arrivals {}
foreach file $::env(ARRIVALS) {
  set at [lindex [split [file rootname [file tail $file]] _] end]
  lappend corners $at
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    switch [lindex $line 0] {
      mean { dict set means [lindex $line 1] $at [lindex $line 2] }
      register { dict set arrivals [lindex $line 1] [lindex $line 2] $at [lrange $line 3 4] }
    }
  }
  close $handle
}
set references {}
set offsets {}
dict for {clock registers} $arrivals {
  set labels [lsort [dict keys $registers]]
  set nearest {}
  foreach at $corners {
    set best {}
    foreach label $labels {
      if {![dict exists $registers $label $at]} continue
      lassign [dict get $registers $label $at] early late
      set off [expr {abs(($early + $late) / 2 - [dict get $means $clock $at])}]
      if {![llength $best] || $off < [lindex $best 0]} {
        set best [list $off $label]
      }
    }
    dict set nearest $at [lindex $best 1]
    puts "handoff_sdc: $clock at $at: nearest the mean [lindex $best 1]"
  }
  set best {}
  foreach label $labels {
    set off 0
    foreach at $corners {
      if {![dict exists $registers $label $at]} {
        set off Inf
        break
      }
      lassign [dict get $registers $label $at] early late
      lassign [dict get $registers [dict get $nearest $at] $at] their_early their_late
      set off [expr {max($off, abs($early - $their_early), abs($late - $their_late))}]
    }
    if {![llength $best] || $off < [lindex $best 0]} {
      set best [list $off $label]
    }
  }
  dict set references $clock [lindex $best 1]
  foreach at $corners {
    lassign [dict get $registers [lindex $best 1] $at] early late
    lassign [dict get $registers [dict get $nearest $at] $at] their_early their_late
    dict set offsets $clock $at [format "%+.3f %+.3f" [expr {$early - $their_early}] [expr {$late - $their_late}]]
  }
  puts [format "handoff_sdc: %s: reference %s, its early and late arrival within %.3f ps of those registers' at %s" \
    $clock [lindex $best 1] [lindex $best 0] [join $corners {, }]]
}

# the timer's own SDC, in the libraries' units (ps, fF)
set target $::env(HANDOFF_SDC)
file mkdir [file dirname $target]
set raw $work/${design}_$mode.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set text [read $handle]
close $handle

# Fix-ups. write_sdc leaves out a derate of exactly 1, which on a cell or instance would replace the
# design's; the committed constraints set none, and any that appears stops here.
if {[regexp {set_timing_derate[^\n]* 1(\.0*)? \[} $text]} {
  error "handoff_sdc: a derate of 1 on an object, which write_sdc would leave out"
}

# A block's view is a library of its own at each corner (rae_slice_SS, _TT, _FF), and write_sdc names the
# one that this session read, so its derates name the block's cell in any library.
regsub -all {\[get_lib_cells \{(\w+)_(SS|TT|FF)/(\w+)\}\]} $text {[get_lib_cells {*/\3}]} text

# each port budget against its clock's reference register chosen above
set lines {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> - clock] && [dict exists $references $clock]} {
    if {![regexp -indices -- {-reference_pin \[get_pins \{[^\}]+\}\]} $line span]} {
      error "handoff_sdc: a port budget without a reference register: $line"
    }
    set line [string replace $line {*}$span "-reference_pin \[get_pins \{[dict get $references $clock]\}\]"]
  }
  lappend lines $line
}
set text [join $lines \n]

# The units are stated, so that a reader whose first library has others warns of the mismatch (OpenSTA:
# Warning 345) instead of misreading every number in silence. Sign-off times on-chip variation, which is OpenSTA's default but not every timer's.
set header "# Generated by flow/scripts/handoff_sdc.tcl from constraints/[file tail $sdc] (mode $mode) on the routed $design after the clock tree.\n"
append header "# Port budgets count from each clock's -reference_pin register, nearest sign-off's mean-arrival register at [join $corners {, }].\n"
dict for {clock at_corners} $offsets {
  dict for {at offset} $at_corners {
    append header "# reference offset $clock $at $offset ps: early and late arrival against sign-off's register\n"
  }
}
append header "set_units -time ps -capacitance fF\n"
append header "set_operating_conditions -analysis_type on_chip_variation\n"
set text $header$text

# what chip integration cannot read: a helper, a path of this machine, a budget left without its reference
foreach {pattern what} {
  {(^|\n)\s*source\s} "a source command"
  {/opt/|/var/|/home/|/tmp/|/work/} "a path of this machine"
  {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|timing_model} "a helper's name"
} {
  if {[regexp $pattern $text]} {
    error "handoff_sdc: $target would hold $what"
  }
}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay } $line] && (![string match "* -clock *" $line] || ![string match "* -reference_pin *" $line])} {
    error "handoff_sdc: a port budget without its clock or reference register: $line"
  }
}

set handle [open $target.new w]
puts -nonewline $handle $text
close $handle
file rename -force $target.new $target
puts "handoff_sdc: wrote $target"
