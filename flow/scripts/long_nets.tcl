# Buffers for loads that the resizer leaves over their slew limit. The resizer judges a net's load slew with
# its own lumped wire model, which passed the quad's scan-enable net to four registers and two slices' pins
# 218 um from its driver, while timing on the global route's parasitics read 822 ps at those registers
# against 320 (record 009). For each net with a load over the limit, the loads are grouped in windows of
# 40 um, each group farther than 30 um from the driver gets a buffer at its centre, and repeaters stand in
# front of that buffer every 50 um or less back toward the driver (at 100 um a repeater's input still read
# 324 ps). The legalizer moves repeaters that fall on a hard block to the nearest rows. The caller has
# started incremental global routing, and legalizes and routes after.
# usage: long_net_buffers REPORT_FILE ; returns the number of buffers inserted

proc long_net_iterm {block name} {
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set iterm [$block findITerm $name]
  }
  return $iterm
}

proc long_net_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc long_net_buffers {report_file} {
  set block [ord::get_db_block]
  set buffer_cell BUFx12f_ASAP7_75t_R
  set window 40.0
  set near 30.0
  set step 50.0

  report_check_types -max_slew -violators > $report_file
  set file [open $report_file]
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [long_net_iterm $block $name]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "long_nets: $name is not an instance pin, left to the resizer"
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  close $file

  set inserted 0
  foreach {net_name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[long_net_xy $iterm]]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      puts "long_nets: $net_name has no driving cell or reaches a port, left to the resizer"
      continue
    }
    lassign [long_net_xy $driver] dx dy
    # groups: loads sorted by x, a load joins the open group while it lies within the window of its first load
    set groups {}
    set group {}
    foreach load [lsort -real -index 1 $loads] {
      lassign $load iterm x y
      if {[llength $group]} {
        lassign [lindex $group 0] first fx fy
        if {$x - $fx <= $window && abs($y - $fy) <= $window} {
          lappend group $load
          continue
        }
        lappend groups $group
      }
      set group [list $load]
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins [$iterm getName]]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance <= $near} {
        continue
      }
      # without a name the buffer insertion crashes (odb's makeNewInstName), so each gets one
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $cx $cy] -buffer_name long_net_buf -net_name long_net]
      incr inserted
      # repeaters back toward the driver, each driving the one before it
      set hops [expr {int(ceil($distance / $step))}]
      set previous $buffer
      for {set hop 1} {$hop < $hops} {incr hop} {
        set f [expr {double($hop) / $hops}]
        set x [expr {$cx + ($dx - $cx) * $f}]
        set y [expr {$cy + ($dy - $cy) * $f}]
        set input [get_pins -of_objects $previous -filter "direction == input"]
        set previous [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $input] -load_pins $input \
          -location [list $x $y] -buffer_name long_net_buf -net_name long_net]
        incr inserted
      }
      puts [format "long_nets: %s, %d loads %.0f um from the driver, %d buffers" $net_name [llength $group] $distance $hops]
    }
  }
  return $inserted
}
