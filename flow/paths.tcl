set stage_input 6_final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}

# NAMES
# Every pattern must find something, so that a renamed register stops the report
# instead of leaving its group empty.
proc found {kind args} {
  set objects [get_$kind -quiet {*}$args]
  if {[llength $objects] == 0} {
    error "no $kind match $args"
  }
  return $objects
}

set sram_inputs {}
foreach pin [get_pins -of_objects [found cells -filter "ref_name =~ fakeram7_*" *] -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend sram_inputs $pin
  }
}
set scan_ports [found ports {scan_en scan_in[*]}]

# PATH GROUPS
# A group is one or more sets of group_path options, and takes every path that one of
# them picks. Paths that start at a macro are picked by the instance, since its data
# pins are no startpoints.
set labels [dict create \
  bank_read     "bank read to word buffer" \
  broadcast     "partial broadcast to lane copies" \
  accumulator   "bin accumulator and forwarding mux" \
  sram_inputs   "SRAM inputs" \
  input_stream  "input stream ports" \
  result_stream "result stream ports" \
  gate_enables  "clock gate enables" \
  scan          "scan" \
  scan_enable   "scan enable" \
  other         "other" \
  all           "whole design"]

set func_groups [dict create]
dict set func_groups bank_read [list \
  [list -from [found cells {g_lane[*].u_lane/g_bank[*].u_sram/u_sram}] \
        -to [found pins {g_lane[*].u_lane/g_bank[*].u_buffer/word[*]$_DFF_P_/D}]]]
dict set func_groups broadcast [list \
  [list -to [found pins {g_lane[*].u_lane/live[*][*]$_DFFE_PP_/D}]]]
dict set func_groups accumulator [list \
  [list -to [concat \
    [found pins {g_lane[*].u_lane/u_accumulator/base[*]$_DFF_P_/D}] \
    [found pins {g_lane[*].u_lane/u_accumulator/bin_energy[*]$_DFF_P_/D}] \
    [found pins {g_lane[*].u_lane/u_accumulator/word[*]$_DFFE_PP_/D}]]]]
dict set func_groups sram_inputs [list [list -to $sram_inputs]]
dict set func_groups input_stream [list \
  [list -from [found ports {in_valid in_data[*]}]] \
  [list -to [found ports in_ready]]]
dict set func_groups result_stream [list \
  [list -from [found ports out_ready]] \
  [list -to [found ports {out_valid out_data[*]}]]]
dict set func_groups gate_enables [list \
  [list -to [found pins */u_icg*/ENA]]]
dict set func_groups scan [list \
  [list -from $scan_ports] \
  [list -to [found pins */SI]] \
  [list -to [found ports {scan_out[*]}]]]

# The shift mode keeps the scan group, and the rest is other. Where the shift constraints
# leave scan_en free (SCAN_ENABLE_TIMED = 1), its paths form a group of their own, which
# must hold paths, and their endpoints are counted in both modes. Releases up to 1.2 held
# scan_en at 1 in the shift mode and leave the switch off.
set scan_enable_timed [expr {[info exists ::env(SCAN_ENABLE_TIMED)] && $::env(SCAN_ENABLE_TIMED)}]
if {$scan_enable_timed} {
  set shift_groups [dict create]
  dict set shift_groups scan [list \
    [list -from [found ports {scan_in[*]}]] \
    [list -to [found pins */SI]] \
    [list -to [found ports {scan_out[*]}]]]
  dict set shift_groups scan_enable [list [list -from [found ports scan_en]]]
} else {
  set shift_groups [dict create scan [dict get $func_groups scan]]
}

# WORST PATHS
proc worst {side args} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  return [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
}

proc slack {path} {
  return [get_property $path slack]
}

# Rows keep the slack and the ends, since the paths go with their mode.
proc row {path} {
  set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  return [list [slack $path] [string map {\\ ""} $ends]]
}

# Each group's worst path is taken from its path group and once more with its own options
# as filters, and the two must agree. group_path drops a -from pin that starts no path,
# such as an SRAM's data output, where the filter keeps it. The worst of all groups,
# other included, must be the worst of the design. Slacks agree to 0.05 ps.
proc measure {mode groups} {
  global rows
  dict for {name options} $groups {
    foreach option $options {
      group_path -name $name {*}$option
    }
  }
  set others {}
  foreach name [sta::path_group_names] {
    if {![dict exists $groups $name]} {
      lappend others $name
    }
  }
  foreach side {max min} {
    set overall [worst $side]
    if {$overall eq ""} {
      error "$mode mode: no $side path at all"
    }
    set best_of_groups {}
    dict for {name options} $groups {
      set path [worst $side -path_group [list $name]]
      if {$path eq ""} {
        error "$mode mode: group $name has no $side path"
      }
      set filtered {}
      foreach option $options {
        set candidate [worst $side {*}$option]
        if {$candidate ne "" && ($filtered eq "" || [slack $candidate] < [slack $filtered])} {
          set filtered $candidate
        }
      }
      if {$filtered eq "" || abs([slack $filtered] - [slack $path]) > 0.05} {
        error "$mode mode: group $name worst $side slack [slack $path] differs from its filters"
      }
      dict set rows $mode $name $side [row $path]
      lappend best_of_groups [slack $path]
    }
    set other {}
    foreach name $others {
      set path [worst $side -path_group [list $name]]
      if {$path ne "" && ($other eq "" || [slack $path] < [slack $other])} {
        set other $path
      }
    }
    if {$other eq ""} {
      error "$mode mode: no $side path outside the named groups"
    }
    dict set rows $mode other $side [row $other]
    lappend best_of_groups [slack $other]
    dict set rows $mode all $side [row $overall]
    set lowest [tcl::mathfunc::min {*}$best_of_groups]
    if {abs($lowest - [slack $overall]) > 0.05} {
      error "$mode mode: worst $side slack [slack $overall] but [format %.1f $lowest] over the groups"
    }
  }
}

# SCAN ENABLE ENDPOINTS
# The endpoints that a timed path from scan_en reaches, for setup at the slow corner and
# for hold at the fast corner, each with its kind of pin.
proc scan_enable_ends {mode} {
  global scan_ends
  foreach side {max min} corner {slow fast} {
    set kinds [dict create]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set kind [expr {[get_property $pin is_port] ? "port" : [get_property $pin lib_pin_name]}]
      dict incr kinds $kind
    }
    dict set scan_ends $mode $side [list [llength $paths] $kinds]
  }
}

# FUNCTIONAL MODE
set rows [dict create]
set scan_ends [dict create]
measure func $func_groups
if {$scan_enable_timed} {
  scan_enable_ends func
}

set worst_setup [worst max]
set worst_hold [worst min]
set fields {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
with_output_to_variable setup_text {
  report_checks -path_delay max -corner slow -from [get_property $worst_setup startpoint] \
    -to [get_property $worst_setup endpoint] {*}$fields
}
with_output_to_variable hold_text {
  report_checks -path_delay min -corner fast -from [get_property $worst_hold startpoint] \
    -to [get_property $worst_hold endpoint] {*}$fields
}
with_output_to_variable bank_read_text {
  report_checks -path_delay max -corner slow -path_group bank_read {*}$fields
}

# SHIFT MODE
# The new mode starts without the functional constraints and path groups. With scan_en
# free, the clock reaches every gated register through its gate. OpenSTA passes no edge
# through a clock gate whose test enable is held at 1, so where the shift constraints hold
# scan_en at 1, those enables are held at 0 instead, which leaves every arrival as it is.
set_mode shift
read_sdc $::env(SHIFT_SDC)
if {$scan_enable_timed} {
  measure shift $shift_groups
  scan_enable_ends shift
  with_output_to_variable scan_enable_setup_text {
    report_checks -path_delay max -corner slow -from [get_ports scan_en] {*}$fields
  }
  with_output_to_variable scan_enable_hold_text {
    report_checks -path_delay min -corner fast -from [get_ports scan_en] {*}$fields
  }
} else {
  set held {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  if {[llength $held] > 0} {
    set_case_analysis 0 $held
  }
  measure shift $shift_groups
}

# REPORT
set report $reports/6_paths.rpt
set out [open $report w]
puts $out "Worst slack by path group (ps): setup at the slow corner, hold at the fast corner"
puts $out [format "\n%-36s %-6s %9s %9s" group mode setup hold]
dict for {mode names} $rows {
  dict for {name sides} $names {
    puts $out [format "%-36s %-6s %9.1f %9.1f" [dict get $labels $name] $mode \
      [lindex [dict get $sides max] 0] [lindex [dict get $sides min] 0]]
  }
}
puts $out "\nWorst path of each group"
dict for {mode names} $rows {
  dict for {name sides} $names {
    foreach side {max min} word {setup hold} {
      lassign [dict get $sides $side] value ends
      puts $out [format "%-13s %-5s %-5s %8.1f  %s" $name $mode $word $value $ends]
    }
  }
}
puts $out "\nWorst setup path, functional mode, slow corner\n$setup_text"
puts $out "\nWorst hold path, functional mode, fast corner\n$hold_text"
puts $out "\nWorst bank read path, functional mode, slow corner\n$bank_read_text"
if {$scan_enable_timed} {
  puts $out "\nEndpoints of timed paths from scan_en (setup at the slow corner, hold at the fast corner)"
  dict for {mode sides} $scan_ends {
    foreach side {max min} word {setup hold} {
      lassign [dict get $sides $side] count kinds
      puts $out [format "%-6s %-5s %6d  %s" $mode $word $count [lsort -stride 2 -index 0 $kinds]]
    }
  }
  puts $out "\nWorst scan_en setup path, shift mode, slow corner\n$scan_enable_setup_text"
  puts $out "\nWorst scan_en hold path, shift mode, fast corner\n$scan_enable_hold_text"
}
close $out

puts [exec sed -n {1,/^Worst path/p} $report]
