# Flat timing of the top and its engines

source [file join [file dirname [info script]] flat_setup.tcl]

set late_factor {cell 1.05 net 1.05 sram 1.10}
set early_factor {cell 0.95 net 0.95 sram 0.90}
set derate_counts {}
set derate_misses {}

proc level_name {pin_name} {
  return [expr {[regexp {^(u_engine_[0-9]+)/} $pin_name -> engine] ? $engine : "top"}]
}

proc level_of {pin_name} {
  return [expr {[level_name $pin_name] eq "top" ? "top" : "engine"}]
}

# Record one data-path arc: the path's delay over the graph's plain delay
# must be the derate of the arc's level and kind
proc check_arc {side kind from_pin to_pin transition delay} {
  global late_factor early_factor derate_counts derate_misses
  set rise_fall [expr {$transition eq "^" ? "rise" : "fall"}]
  set plain {}
  foreach edge [get_timing_edges -from $from_pin -to $to_pin] {
    lappend plain [expr {[get_property $edge delay_${side}_$rise_fall] * 1e-12}]
  }
  set plain [lsort -real -decreasing $plain]
  if {![llength $plain] || [lindex $plain 0] < 0.05e-12} {
    return
  }
  set factor [dict get [expr {$side eq "max" ? $late_factor : $early_factor}] $kind]
  set key "[level_of [get_full_name $from_pin]] $kind $side"
  dict incr derate_counts $key
  foreach value $plain {
    if {abs($delay / $value - $factor) < 0.002} {
      return
    }
  }
  dict lappend derate_misses $key [format "%s -> %s %s ps over %s ps" [get_full_name $from_pin] \
    [get_full_name $to_pin] [ps $delay] [ps [lindex $plain 0]]]
}

# Check the derate of every data arc of a path, its clock-to-output too
proc check_path_derates {side path_end} {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [$point pin]
    if {$previous eq ""} {
      set instance [$pin instance]
      if {![$pin is_top_level_port]} {
        set kind [expr {[get_property $instance ref_name] eq "fakeram_256x64" ? "sram" : "cell"}]
        set to_edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
        foreach timing_edge [get_timing_edges -to $pin] {
          if {[$timing_edge role] ne "Reg Clk to Q"} continue
          foreach arc [$timing_edge timing_arcs] {
            if {[$arc to_edge_name] ne $to_edge} continue
            set clock_vertex [lindex [[$timing_edge from_pin] vertices] 0]
            set clock_path [sta::vertex_worst_arrival_path_rf $clock_vertex [$arc from_edge_name] $side]
            check_arc $side $kind [$timing_edge from_pin] $pin [$point edge] [expr {[$point arrival] - [$clock_path arrival]}]
          }
        }
      }
    } else {
      set from [$previous pin]
      set kind [expr {[$from instance] eq [$pin instance] ? "cell" : "net"}]
      if {$kind eq "cell" && [get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
        set kind sram
      }
      check_arc $side $kind $from $pin [$point edge] [expr {[$point arrival] - [$previous arrival]}]
    }
    set previous $point
  }
}

proc worst_ends {side args} {
  return [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
}

proc worst_slack_of {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [ps $worst]}]
}

# Report the figures of each check
set summary {}
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  dict set summary ${check}_wns [ps $wns]
  dict set summary ${check}_tns [ps $tns]
  dict set summary ${check}_violators $violators
  progress "$check WNS [ps $wns] ps, TNS [ps $tns] ps, $violators violating endpoints"
  if {$wns < 0 || $violators > 0} {
    fail "$check: WNS [ps $wns] ps, $violators violating endpoints"
  }
}

# Report the worst ten paths of each check
set report_options {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks report_options full 0
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 9]
  if {![llength $ends]} {
    fail "$check: no timed path"
  }
  capture ${check}_paths.txt {sta::report_path_ends $ends}
  foreach path_end $ends {
    check_path_derates $side $path_end
  }
}
progress "wrote the worst ten paths of each check"

# Time each level on its own endpoints, and each engine inside itself
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set level_rows {}
set levels [list top]
for {set index 0} {$index < $engine_count} {incr index} {
  lappend levels u_engine_$index
}
foreach level $levels {
  set cells [expr {$level eq "top" ? $top_cells : [get_cells $level/*]}]
  set row [list $level [llength $cells]]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -to $cells]
    lappend row [worst_slack_of [lrange $ends 0 0]]
    set inside {}
    set worse 0
    foreach path_end $ends {
      if {[level_name [get_full_name [get_property $path_end startpoint]]] eq $level} {
        set inside [list $path_end]
        break
      }
      incr worse
    }

    # Search by startpoint only if fifty or more paths of one group may
    # hide a worse one, since that search times the whole design again
    if {![llength $inside] || $worse >= 50} {
      set inside [worst_ends $side -from $cells -to $cells]
    }
    lappend row [worst_slack_of $inside]
    foreach path_end $inside {
      check_path_derates $side $path_end
    }
    if {$level ne "top" && ![llength $inside]} {
      fail "$level: no [expr {$side eq "max" ? "setup" : "hold"}] path inside the engine is timed"
    }
  }
  lappend level_rows $row
}
progress "timed each level's endpoints"

# Check the SRAM derate on one SRAM of each engine from the arrivals at
# its pins, which exist even where scan shift blocks the SRAM's paths
set clocked_srams 0
for {set index 0} {$index < $engine_count} {incr index} {
  set sram [lindex [get_cells -filter "ref_name==fakeram_256x64" u_engine_$index/*] 0]
  if {$sram eq ""} continue
  set clock_pin [get_pins "[get_full_name $sram]/clk"]
  set output [get_pins "[get_full_name $sram]/rd_out\[0\]"]
  foreach side {max min} {
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side]
    if {$clock_path ne "NULL"} {
      incr clocked_srams
    }
    foreach rise_fall {rise fall} {
      set output_path [sta::vertex_worst_arrival_path_rf [lindex [$output vertices] 0] $rise_fall $side]
      if {$clock_path eq "NULL" || $output_path eq "NULL"} continue
      check_arc $side sram $clock_pin $output [expr {$rise_fall eq "rise" ? "^" : "v"}] \
        [expr {[$output_path arrival] - [$clock_path arrival]}]
    }
  }
}

# Report the derate checks
set derate_lines [list [format "%-22s %8s %8s" "level kind side" samples misses]]
foreach level {top engine} {
  foreach kind {cell net sram} {
    if {$level eq "top" && $kind eq "sram"} continue
    foreach side {max min} {
      set key "$level $kind $side"
      set count [expr {[dict exists $derate_counts $key] ? [dict get $derate_counts $key] : 0}]
      set misses [expr {[dict exists $derate_misses $key] ? [dict get $derate_misses $key] : {}}]
      lappend derate_lines [format "%-22s %8d %8d" $key $count [llength $misses]]
      foreach miss [lrange $misses 0 9] {
        lappend derate_lines "  $miss"
      }
      if {$kind eq "sram" && !$clocked_srams} {
        lappend derate_lines "  no SRAM clock pin has an arrival in $mode mode, so no SRAM arc is timed"
      } elseif {!$count} {
        fail "derates: no $key arc sampled"
      } elseif {[llength $misses]} {
        fail "derates: [llength $misses] of $count $key arcs not derated by [dict get [expr {$side eq "max" ? $late_factor : $early_factor}] $kind]"
      }
    }
  }
}
capture derates.txt {puts [join $derate_lines "\n"]}
progress "checked the derates of [tcl::mathop::+ 0 {*}[dict values $derate_counts]] arcs"

# Write the level table and the summary
set level_lines [list [format "%-11s %7s %10s %10s %10s %10s" level cells setup "setup in" hold "hold in"]]
foreach row $level_rows {
  lappend level_lines [format "%-11s %7d %10s %10s %10s %10s" {*}$row]
}
capture levels.txt {puts [join $level_lines "\n"]}
puts [join $level_lines "\n"]

dict set summary mode $mode
dict set summary corner $corner
dict set summary cells $leaf_cells
dict set summary seconds [expr {[clock seconds] - $session_start}]
dict set summary result [expr {[llength $failures] ? "FAIL" : "PASS"}]
capture summary.txt {
  dict for {key value} $summary {
    puts "$key $value"
  }
}

# Check that every report was written
foreach file {link.txt annotation.txt setup_paths.txt hold_paths.txt derates.txt levels.txt summary.txt} {
  if {![file exists $out_dir/$file] || [file size $out_dir/$file] == 0} {
    fail "report $file is missing or empty"
  }
}

if {[llength $failures]} {
  puts "FAIL: flat timing $mode $corner, [llength $failures] failure(s)"
  exit 1
}
puts "PASS: flat timing $mode $corner"
