# Clock arrivals of the top, shared by the tree stage (flow/ldb_core/cts_post.tcl)
# and the ECO stage (flow/common/eco_edits.tcl)

# Arrivals are taken as our clock report and sign-off take them: midway
# between early and late, on each register's active edge, over the top's own
# registers (all_registers -clock clk), partitions left out. The mean is
# computed here directly and not through mean_clock_arrival.
proc arrivals_ps {pin {edge ""}} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  if {$edge eq ""} {
    set edge [::clock_arrival::active_edge $vertex]
  }
  if {$edge eq ""} {
    set edge rise
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times clk]} {
    return {}
  }
  return [list [expr {[dict get $times clk slow] * 1e12}] [expr {[dict get $times clk fast] * 1e12}]]
}

proc mean_ps {pins} {
  sta::worst_slack_cmd max
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin $pins {
    set times [arrivals_ps $pin]
    if {$times eq ""} {
      continue
    }
    set slow [expr {$slow + [lindex $times 0]}]
    set fast [expr {$fast + [lindex $times 1]}]
    incr count
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

proc register_pins {} {
  lmap pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set pin
  }
}

proc register_mean {} {
  mean_ps [register_pins]
}

# insertion delay of the partition's clk pin (max clock-tree path), per view
proc view_insertion {file} {
  set text [read [open $file]]
  set start [string first max_clock_tree_path $text [string first {pin("clk")} $text]]
  if {![regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 21 "no max clock-tree path for clk in $file"
  }
  return $delay
}

# a partition's registers against the top's mean, at SS and FF: its clk
# pin's arrival plus its view's insertion delay (::ldb_mean, ::ldb_insertion)
proc partition_offsets {name} {
  lassign [arrivals_ps [get_pins $name/clk] rise] slow fast
  lassign $::ldb_mean mean_slow mean_fast
  list [expr {$slow + [lindex $::ldb_insertion 0] - $mean_slow}] [expr {$fast + [lindex $::ldb_insertion 1] - $mean_fast}]
}

