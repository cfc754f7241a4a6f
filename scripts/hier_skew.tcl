# Clock skew across the hierarchy

source [file join [file dirname [info script]] flat_setup.tcl]

# The top keeps 500 ps of the 909 ps cycle at each engine pin and needs
# up to 310 ps of it for its register and 400 um of repeated wire, which
# leaves 190 ps for detours and skew. A port register may sit up to 5% of
# the period (45 ps) from its level's mean, so the means of the top and an
# engine may differ by 190 - 45 = 145 ps at most, and a register pair
# across an engine pin by 190 ps.
set clock_name clk
set period [get_property [get_clocks $clock_name] period]
set pair_limit 190.0
set mean_limit [expr {$pair_limit - 0.05 * $period}]

# Delay one engine's clock where it enters the engine, to show that the
# check fails
if {[info exists ::env(HIER_SKEW_TEST_DELAY)] && $::env(HIER_SKEW_TEST_DELAY) ne ""} {
  lassign $::env(HIER_SKEW_TEST_DELAY) engine delay
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $engine/clk]]] {
    if {[$driver is_hierarchical] || [get_property $driver direction] ne "output"} continue
    foreach load [get_pins -of_objects [get_nets $engine/clk]] {
      if {![$load is_hierarchical]} {
        set_assigned_delay -net -from $driver -to $load $delay
        progress "test delay of $delay ps from [get_full_name $driver] to [get_full_name $load]"
      }
    }
  }
}

# Take each clock pin's latency midway between its early and late arrival
proc latency {pin} {
  global clock_name
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock edge] || $clock ne $clock_name} {
      return ""
    }
    set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend arrivals [expr {[$path arrival] - $edge_time}]
  }
  return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2 * 1e12}]
}

proc group_of {pin_name} {
  return [expr {[regexp {^(u_engine_[0-9]+)/} $pin_name -> engine] ? $engine : "top"}]
}

# Measure every register and SRAM clock pin once arrivals are found
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set group_latencies {}
set pin_latency {}
set missing 0
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set name [get_full_name $pin]
  set value [latency $pin]
  if {$value eq ""} {
    incr missing
    continue
  }
  set group [group_of $name]
  if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
    dict lappend group_latencies "$group sram" $value
  } else {
    dict lappend group_latencies $group $value
    dict set pin_latency $name $value
  }
}
if {$missing} {
  fail "latency: $missing clock pins have no propagated $clock_name arrival"
}
progress "measured [dict size $pin_latency] register clock pins"

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Report each group and its mean against the top's
set groups [list top]
for {set index 0} {$index < $engine_count} {incr index} {
  lappend groups u_engine_$index "u_engine_$index sram"
}
if {![dict exists $group_latencies top]} {
  error "no register of the top is clocked by $clock_name"
}
set top_mean [mean [dict get $group_latencies top]]
set summary [list top_mean [format %.1f $top_mean]]
set lines [list [format "%-18s %6s %8s %8s %8s %10s" group pins min mean max "mean-top"]]
foreach group $groups {
  if {![dict exists $group_latencies $group]} {
    fail "latency: no $clock_name clock pin in $group"
    continue
  }
  set values [dict get $group_latencies $group]
  set group_mean [mean $values]
  set offset [expr {$group_mean - $top_mean}]
  lappend lines [format "%-18s %6d %8.1f %8.1f %8.1f %10.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $group_mean [tcl::mathfunc::max {*}$values] $offset]
  if {[llength $group] == 1 && $group ne "top"} {
    dict set summary ${group}_skew [format %.1f $offset]
    if {abs($offset) > $mean_limit} {
      fail [format "skew: the mean of %s is %.1f ps from the top's, over %.1f ps" $group $offset $mean_limit]
    }
  }
}
capture latency.txt {puts [join $lines "\n"]}
puts [join $lines "\n"]

# Pair every register that drives an engine pin with every register that
# the pin reaches, in both directions
set pair_lines [list [format "%-11s %-9s %8s %8s %8s  %s" engine direction pairs "min" "max" "worst pair (capture - launch)"]]
set worst_pair 0.0
for {set index 0} {$index < $engine_count} {incr index} {
  set engine u_engine_$index
  set found {in {} out {}}
  foreach pin [get_pins $engine/*] {
    if {[get_full_name $pin] eq "$engine/clk"} continue
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $pin_latency $name]} {
        lappend launches $name
      }
    }
    set captures {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [$end instance] -filter "is_register_clock==1"] {
        set name [get_full_name $clock_pin]
        if {[dict exists $pin_latency $name]} {
          lappend captures $name
        }
      }
    }
    foreach launch [lsort -unique $launches] {
      foreach capture [lsort -unique $captures] {
        if {[group_of $launch] eq [group_of $capture]} continue
        set skew [expr {[dict get $pin_latency $capture] - [dict get $pin_latency $launch]}]
        dict lappend found $direction [list $skew $launch $capture]
      }
    }
  }
  foreach direction {in out} {
    set pairs [lsort -real -index 0 [dict get $found $direction]]
    if {![llength $pairs]} {
      fail "pairs: no register pair across the $direction pins of $engine"
      continue
    }
    set low [lindex $pairs 0]
    set high [lindex $pairs end]
    set worst [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
    lappend pair_lines [format "%-11s %-9s %8d %8.1f %8.1f  %s -> %s" $engine $direction [llength $pairs] \
      [lindex $low 0] [lindex $high 0] [lindex $worst 1] [lindex $worst 2]]
    if {abs([lindex $worst 0]) > abs($worst_pair)} {
      set worst_pair [lindex $worst 0]
    }
    if {abs([lindex $worst 0]) > $pair_limit} {
      fail [format "skew: %.1f ps from %s to %s, over %.1f ps" [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $pair_limit]
    }
  }
}
capture pairs.txt {puts [join $pair_lines "\n"]}
puts [join $pair_lines "\n"]
dict set summary worst_pair_skew [format %.1f $worst_pair]

dict set summary corner $corner
dict set summary mean_limit [format %.1f $mean_limit]
dict set summary pair_limit [format %.1f $pair_limit]
dict set summary seconds [expr {[clock seconds] - $session_start}]
dict set summary result [expr {[llength $failures] ? "FAIL" : "PASS"}]
capture summary.txt {
  dict for {key value} $summary {
    puts "$key $value"
  }
}

if {[llength $failures]} {
  puts "FAIL: hierarchy skew $corner, [llength $failures] failure(s)"
  exit 1
}
puts "PASS: hierarchy skew $corner"
