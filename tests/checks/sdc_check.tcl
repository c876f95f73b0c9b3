if {[catch {
  suppress_msg 1212
  foreach lib [split [string trim [read [open $::env(LIBERTY)]]] "\n"] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)

  # Every warning the SDC draws (a name that matches nothing, a command that is ignored) is counted.
  puts "SDC_CHECK sdc begin"
  read_sdc $::env(SDC)
  puts "SDC_CHECK sdc end"

  # Sign-off reads the SPEF after the constraints, so that the ports' loads reach every net's model.
  read_spef $::env(SPEF)

  # What sign-off sets beside the SDC: timer switches that SDC has no words for.
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  report_parasitic_annotation > $::env(REPORTS)/annotation.txt
  foreach {side word} {max setup min hold} {
    puts "SDC_CHECK worst $word [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 3 \
      > $::env(REPORTS)/$word.rpt
  }
  foreach clock [all_clocks] {
    puts "SDC_CHECK clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]"
  }
} message]} {
  puts "SDC_CHECK error $message"
  exit 1
}
puts "SDC_CHECK done"
