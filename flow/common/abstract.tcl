# Views of a level for the level above and for hand-off

# LDB_VIEW picks one view a session: lef, or the Liberty view of one corner,
# slow, typical or fast, both from the final database. With several corners
# loaded, every view would get the slow clock to output. A top reads its
# partitions' views of the same corner from LDB_PARTITION_VIEWS.
set level $::env(LDB_LEVEL)
set view $::env(LDB_VIEW)
set results $::env(LDB_RESULTS)
set views $::env(LDB_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$view eq "lef"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# one corner's libraries
set corner [dict get {slow SS typical TT fast FF} $view]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(LDB_PARTITION_VIEWS)]} {
  read_liberty $::env(LDB_PARTITION_VIEWS)/ldb_nibble_$view.lib
}

read_db $results/6_final.odb
read_spef $results/6_final.spef

# The level above times its own drivers into these pins, so the view is
# written without the port drivers. The port budgets count from the built
# tree's mean arrival.
set ::ldb_ideal_drivers 1
set ::clock_tree_built 1
read_sdc $::env(LDB_ROOT)/constraints/${level}_func.sdc

# input slew
# Each check arc of the view is one number, taken at one input slew. Setup
# is taken at an edge of 100 ps and hold at an ideal edge, and the view
# carries 100 ps as the limit on its pins, so the level above must keep
# every edge into this level within it (the top's ctl_ repeaters give about
# 10 to 30 ps). Taken at an ideal edge, the setup of a ctl_ input that the
# top drove with a 1.2 ns edge read 187 ps short (R13); taken at the kit's
# limit of 320 ps, every ctl_ arc lost some 86 ps that no routed edge needs.
set slew_limit 100
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $slew_limit $data_inputs

# The model is written aside and becomes the view only once every check
# arc has its derated figure.
set model $views/${level}_$view.lib
file delete $model
write_timing_model -library_name ${level}_$view -cell_name $level $model.raw

# derated check arcs
# write_timing_model sets the derates aside while it builds the model, so
# its setup and hold arcs leave out the 5% on this level's own clock tree
# and input paths (21 ps on a ctl_ input of the partition at SS). Each arc
# is measured again here with the derates, as the model measures it: data
# delay from the pin against the clock latency at the register, plus the
# register's own setup or hold.
set margins [dict create]
foreach port $data_inputs {
  set pin_name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_check]} {
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        set clock_edge [$end target_clk_edge]
        set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}]
        foreach source [get_property [$clock_edge clock] sources] {
          set key [list $pin_name [get_full_name $source] $type $edge]
          if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
}

# early clock to output
# write_timing_model writes only the late arc from a clock or an input to
# an output, so the level above would time hold from these pins on the late
# path. Each such arc gets an early twin, a second timing group whose delays
# are the late group's moved so that, at the pin's load in the constraints,
# they give the early arrival at the pin. The early arrival is taken without
# derates, as the model's is, because the level above applies its own.
# OpenSTA takes the larger of two parallel arcs for max paths and the
# smaller for min paths.
#
# The twin is anchored to the early arrival rather than moved by the gap
# between early and late arrival. The model's late arc stands above the
# late arrival of this session (17.7 ps at ldb_nibble's dphy_vref[1] at SS
# in R18), and the gap would carry that difference into hold.
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set arrivals [dict create]
foreach port [all_outputs] {
  set pin_name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [\^v]min (\S+) ([\^v])} [$path tag] -> clock mark]} {
        continue
      }
      set arrival [expr {[sta::time_sta_ui [$path arrival]]
        - [sta::time_sta_ui [[get_clocks $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]}]
      set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
      foreach source [get_property [get_clocks $clock] sources] {
        set key [list $pin_name [get_full_name $source] $type $edge]
        if {[dict exists $arrivals $key]} {
          set arrival [expr {min($arrival, [dict get $arrivals $key])}]
        }
        dict set arrivals $key $arrival
      }
    }
    $paths finish
  }
}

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

# The delay of a combinational arc counts from the input pin's own arrival.
proc combinational_delay {from to edge} {
  set ends [find_timing_paths -from $from -${edge}_to $to -path_delay min -unconstrained \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no min path from [get_full_name $from] to [get_full_name $to] for an early arc"
  }
  set end [lindex $ends 0]
  set start [get_property [lindex [get_property $end points] 0] arrival]
  expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}
}

# derated figures into the model
set file [open $model.raw]
set lines [split [read $file] "\n"]
close $file
set written {}
set replaced [dict create]
set pin_name ""
set pin_opened 0
set related ""
set type ""
set edge ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
    set pin_opened 1
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : ((?:setup|hold)_(?:rising|falling))} $line -> type
  regexp {(rise|fall)_constraint} $line -> edge
  if {$type ne "" && [regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail]} {
    set key [list $pin_name $related $type $edge]
    if {![dict exists $margins $key]} {
      error "no derated figure for $key in $model.raw"
    }
    set line $head[format %.5f [dict get $margins $key]]$tail
    dict set replaced $key 1
  }
  lappend written $line

  # the slew limit on every pin of the view
  if {$pin_opened && [regexp {^(\s*)direction :} $line -> indent]} {
    lappend written "${indent}max_transition : $slew_limit;"
    set pin_opened 0
  }
}
dict for {key margin} $margins {
  if {![dict exists $replaced $key]} {
    error "the model has no arc for $key, measured at [format %.1f $margin] ps"
  }
}

# early twins into the model
# A timing group of an output pin is held back until it closes. A clocked
# or combinational one is written again below itself with its cell_rise and
# cell_fall values moved by the early gap of that output edge. The twin
# carries an sdf_cond of its own, because OpenSTA takes two timing groups
# that differ in neither when nor sdf_cond for the same arc and times both
# edges with the first group's tables.
set lines $written
set written {}
set group {}
set depth 0
set output 0
set twins 0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
    set output 0
  }
  if {[regexp {^\s*direction : output;} $line]} {
    set output 1
  }
  if {!$output || ($depth == 0 && ![regexp {^\s*timing\(\)} $line])} {
    lappend written $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }
  lappend written {*}$group

  set related ""
  set type combinational
  foreach entry $group {
    regexp {related_pin : "([^"]+)"} $entry -> related
    regexp {timing_type : (\S+);} $entry -> type
  }
  if {$type ni {rising_edge falling_edge combinational}} {
    set group {}
    continue
  }
  set tables [dict create]
  set table ""
  foreach entry $group {
    regexp {^\s*(cell_rise|cell_fall|\S+_transition)\(} $entry -> table
    if {$table in {cell_rise cell_fall} && [regexp {^\s*(index_1|index_2|values)\("([^"]+)"\)} $entry -> field numbers]} {
      dict set tables $table $field [split [string map {" " ""} $numbers] ,]
    }
  }
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin_name] max]]
  foreach edge {rise fall} {
    if {[dict exists $tables cell_$edge index_2] || ![dict exists $tables cell_$edge index_1]} {
      error "cannot read the cell_$edge table of $pin_name from $related as one load axis"
    }
    set late [table_value [dict get $tables cell_$edge index_1] [dict get $tables cell_$edge values] $load]
    if {$type eq "combinational"} {
      set early [combinational_delay [get_ports $related] [get_ports $pin_name] $edge]
    } else {
      set key [list $pin_name $related $type $edge]
      if {![dict exists $arrivals $key]} {
        error "no early arrival at $pin_name from $related ($type, $edge) for its early arc"
      }
      set early [dict get $arrivals $key]
    }
    dict set gaps $edge [expr {min(0.0, $early - $late)}]
  }
  set table ""
  foreach entry $group {
    regexp {^\s*(cell_rise|cell_fall|\S+_transition)\(} $entry -> table
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?")([^"]+)(".*)$} $entry -> head numbers tail]
        && ![regexp {index_} $entry]} {
      set gap [dict get $gaps [string range $table 5 end]]
      set moved {}
      foreach value [split $numbers ,] {
        lappend moved [format %.5f [expr {[string trim $value] + $gap}]]
      }
      set entry $head[join $moved ,]$tail
    }
    lappend written $entry
    if {[regexp {^(\s*)related_pin :} $entry -> indent]} {
      lappend written "${indent}sdf_cond : \"early\";"
    }
  }
  incr twins
  set group {}
}
if {$depth != 0} {
  error "unbalanced timing group at the end of $model.raw"
}

set file [open $model w]
puts -nonewline $file [join $written "\n"]
close $file
file delete $model.raw
puts "[dict size $replaced] check arcs of $model written with derates"
puts "$twins early arcs of $model written"
