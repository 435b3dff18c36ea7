# Liberty view of a level against its own netlist and parasitics at one corner

proc finish {passed message} {
  puts "CHECK [expr {$passed ? "PASS" : "FAIL"}]: $message"
  exit [expr {$passed ? 0 : 1}]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(VIEWS_LEVEL)
set view $::env(VIEWS_CORNER)
set tag "$level $view"
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $root/constraints/${level}_func.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set sdc $::env(VIEWS_SDC)
}
set library $::env(VIEWS_LIB)
set inputs [list $::env(VIEWS_DB) $::env(VIEWS_SPEF) $library $sdc]
if {[info exists ::env(VIEWS_PARTITION)]} {
  lappend inputs $::env(VIEWS_PARTITION)
}
foreach file $inputs {
  if {![file readable $file]} {
    finish 0 "$tag: cannot read $file"
  }
}

# the level as the view writer times it
set corner [dict get {slow SS typical TT fast FF} $view]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(VIEWS_PARTITION)]} {
  read_liberty $::env(VIEWS_PARTITION)
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::ldb_ideal_drivers 1
set ::clock_tree_built 1
cd $root
read_sdc $sdc

# The level above times its own driver into every pin of the view, so the
# view and this reference carry no driving cell. A driver on the clock port
# adds its delay to every arc: R19's top views, written with one, read their
# early clock-to-output arcs up to 24.4 ps (SS) and 10.5 ps (FF) late, so
# the level above would have read hold at those ports that much better.
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written
if {![regexp {create_clock} $text]} {
  finish 0 "$tag: the constraints as read could not be written back"
}
if {[regexp -line {^set_driving_cell.*$} $text driver]} {
  finish 0 "$tag: driving cell in the reference's constraints: $driver"
}
set data_inputs [all_inputs -no_clocks]
set_input_transition -max 100 $data_inputs

# The level above scales every arc of the view by its own cell derates,
# which are the same as this level's.
set file [open $sdc]
set text [read $file]
close $file
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+) -cell_delay\$" $text -> derate]} {
    finish 0 "$tag: no global $side cell derate in $sdc"
  }
  set derates($side) $derate
}

# netlist: clock to output
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set netlist [dict create]
foreach port [all_outputs] {
  set pin_name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])} [$path tag] -> clock mark]} {
          continue
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[get_clocks $clock] time $clock_edge]]}]
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        foreach source [get_property [get_clocks $clock] sources] {
          set key [list $pin_name [get_full_name $source] $type $edge $side]
          if {[dict exists $netlist $key]} {
            set arrival [tcl::mathfunc::$side $arrival [dict get $netlist $key]]
          }
          dict set netlist $key $arrival
        }
      }
      $paths finish
    }
  }
}

# netlist: setup and hold at data inputs
# Data delay from the pin against the clock latency at the register, plus
# the register's own check, the worst over every register behind the pin.
foreach port $data_inputs {
  set pin_name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        set requirement [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        set clock_edge [$end target_clk_edge]
        set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}]
        foreach source [get_property [$clock_edge clock] sources] {
          set key [list $pin_name [get_full_name $source] $type $edge]
          if {![dict exists $netlist $key] || [dict get $netlist $key] < $requirement} {
            dict set netlist $key $requirement
          }
        }
      }
    }
  }
}

# view: every clocked output arc at the port's load, every check arc
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

set file [open $library]
set lines [split [read $file] "\n"]
close $file
set arcs [dict create]
set checks [dict create]
set pins [dict create]
set failures {}
set pin_name ""
set related ""
set type ""
set table ""
set tables [dict create]
set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
set line_number 0
foreach line $lines {
  incr line_number
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
    continue
  }
  if {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    dict set pins $pin_name $direction
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set tables [dict create]
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\S+);} $line -> type
  regexp {^\s*(\w+)\([^)]*\) \{} $line -> table
  if {[regexp {^\s*(index_\d|values)\((.*)\);\s*$} $line -> field body]} {
    set numbers [string map {" " "" "\"" ""} $body]
    if {![regexp "^$number\(,$number\)*\$" $numbers]} {
      lappend failures "FAIL $tag: unparsed table at line $line_number of [file tail $library]"
      continue
    }
    dict set tables $table $field [split $numbers ,]
  } elseif {[regexp {values\(} $line]} {
    lappend failures "FAIL $tag: unparsed table at line $line_number of [file tail $library]"
  }

  # a timing group closes with its last table
  if {![regexp {^\s*\}\s*$} $line] || $type eq "" || [dict size $tables] == 0} {
    continue
  }
  if {$type in {rising_edge falling_edge} && [dict exists $tables cell_rise values] && [dict exists $tables cell_fall values]
      && [dict exists $tables fall_transition values]} {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin_name] max]]
    foreach edge {rise fall} {
      if {[dict exists $tables cell_$edge index_2] || ![dict exists $tables cell_$edge index_1]} {
        lappend failures "FAIL $tag: unparsed cell_$edge table of $pin_name from $related"
        continue
      }
      dict lappend arcs [list $pin_name $related $type $edge] \
        [table_value [dict get $tables cell_$edge index_1] [dict get $tables cell_$edge values] $load]
    }
    set type ""
  } elseif {[regexp {^(setup|hold)_} $type] && [dict exists $tables rise_constraint values]
      && [dict exists $tables fall_constraint values]} {
    foreach edge {rise fall} {
      set values [dict get $tables ${edge}_constraint values]
      if {[llength $values] != 1} {
        lappend failures "FAIL $tag: unparsed ${edge}_constraint of $pin_name from $related"
        continue
      }
      dict set checks [list $pin_name $related $type $edge] [lindex $values 0]
    }
    set type ""
  }
}

# comparison
# The view may differ by 5 ps, or by any amount on the safe side.
set tolerance 5.0
set compared 0
proc fail {message} {
  lappend ::failures "FAIL $::tag: $message"
}
dict for {key values} $arcs {
  lassign $key pin_name related type edge
  foreach side {max min} name {late early} {
    if {![dict exists $netlist [list {*}$key $side]]} {
      fail "$pin_name from $related ($type, $edge): an arc in the view for no path of the netlist"
      break
    }
    set figure [dict get $netlist [list {*}$key $side]]
    set value [expr {[tcl::mathfunc::$side {*}$values] * $derates($name)}]
    incr compared
    if {($name eq "late" && $value < $figure - $tolerance) || ($name eq "early" && $value > $figure + $tolerance)} {
      fail [format "%s from %s (%s, %s) %s: view %.1f ps, netlist %.1f ps" $pin_name $related $type $edge $name \
        $value $figure]
    }
  }
}
dict for {key figure} $netlist {
  if {[llength $key] == 5} {
    set arc [lrange $key 0 3]
    if {![dict exists $arcs $arc]} {
      fail "[lindex $key 0] from [lindex $key 1] ([lindex $key 2], [lindex $key 3]): no arc in the view"
      dict set arcs $arc {}
    }
    continue
  }
  lassign $key pin_name related type edge
  if {![dict exists $checks $key]} {
    fail "$pin_name $type $related ($edge): no check arc in the view, netlist [format %.1f $figure] ps"
    continue
  }
  set value [dict get $checks $key]
  incr compared
  if {$value < $figure - $tolerance} {
    fail [format "%s %s %s (%s): view %.1f ps, netlist %.1f ps" $pin_name $type $related $edge $value $figure]
  }
}
dict for {key value} $checks {
  if {![dict exists $netlist $key]} {
    fail "[lindex $key 0] [lindex $key 2] [lindex $key 1] ([lindex $key 3]): a check arc in the view for no path of the netlist"
  }
}

# every port of the netlist in the view
# A port that the netlist does not time (held by case analysis, or without
# a load) has no arc in the view either. It is listed and not counted.
set untimed {}
foreach port [concat [all_outputs] $data_inputs] {
  set pin_name [get_full_name $port]
  if {![dict exists $pins $pin_name]} {
    fail "$pin_name: no pin in the view"
    continue
  }
  set in_view 0
  foreach key [concat [dict keys $arcs] [dict keys $checks]] {
    if {[lindex $key 0] eq $pin_name} {
      set in_view 1
      break
    }
  }
  set in_netlist 0
  foreach key [dict keys $netlist] {
    if {[lindex $key 0] eq $pin_name} {
      set in_netlist 1
      break
    }
  }
  if {!$in_view && $in_netlist} {
    fail "$pin_name: no arc in the view"
  } elseif {!$in_view} {
    lappend untimed $pin_name
  }
}
if {[llength $untimed]} {
  puts "untimed in the netlist and without an arc in the view: [join $untimed {, }]"
}

foreach line $failures {
  puts $line
}
set summary "$tag: [dict size $arcs] output arcs and [dict size $checks] check arcs of [file tail $library],\
  $compared figures compared with the netlist, [llength $failures] failures"
finish [expr {[llength $failures] == 0}] $summary
