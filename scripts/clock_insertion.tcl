# Clock insertion of the top's clk tree at one corner, stage by stage
# Usage: CLOCK_DB=<.odb> CLOCK_SPEF=<.spef> CLOCK_SDC=<.sdc> CLOCK_CORNER=SS|FF CLOCK_VIEW=<partition .lib>
# [CLOCK_LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM] openroad -exit -no_init clock_insertion.tcl

proc fail {message} {
  puts "clock_insertion: $message"
  exit 1
}

# inputs
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_VIEW} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni {SS FF}} {
  fail "CLOCK_CORNER must be SS or FF"
}
set corner $::env(CLOCK_CORNER)
if {[info exists ::env(CLOCK_LIB_DIR)]} {
  set library_dir $::env(CLOCK_LIB_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
  fail "neither CLOCK_LIB_DIR nor FLOW_HOME is set"
}
set rc_file [file join [file dirname [file dirname $library_dir]] setRC.tcl]
if {![file readable $rc_file]} {
  fail "no layer RC file at $rc_file"
}

# libraries of the corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {![llength $files]} {
      fail "no ${group} ${vt} ${corner} library in $library_dir"
    }
    foreach file $files {
      read_liberty $file
    }
  }
}
if {![file readable $library_dir/fakeram7_64x256.lib]} {
  fail "no fakeram7_64x256.lib in $library_dir"
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $::env(CLOCK_VIEW)

# partition's own insertion (max clock-tree path of its clk pin)
set text [read [open $::env(CLOCK_VIEW)]]
set start [string first {pin("clk")} $text]
set start [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> view_ps]} {
  fail "no max clock-tree path for clk in $::env(CLOCK_VIEW)"
}

read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set block [ord::get_db_block]

# Arrivals are taken midway between early and late, as sign-off takes them,
# so the 5% derates cancel and every figure is the tree's own delay.
proc arrival_ps {pin edge} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict exists $times clk]} {
    return ""
  }
  return [expr {[lindex [dict get $times clk] 1] * 1e12}]
}

proc cell_kind {name} {
  switch -regexp -- $name {
    {^clock_root$} - {^clock_early_} - {^clock_late_} { return trunk }
    {^clock_delay_} { return padding }
    {^clock_feed_} - {^clock_column_root$} - {^clock_spare_[0-9]+$} { return branch }
    {^clkbuf_} - {^clknet_} - {^clock_spare_leaf_} - {^load_slew} - {^wire[0-9]} { return leaf }
    default { return other }
  }
}

# Stages from the clk port to a pin, as {kind wire|cell delay_ps driver}. A wire
# takes the kind of its driver, except that a tap off the trunk counts as
# branch wire and the port's net (with the input's drive model) stands alone.
set stage_cache {}
proc stages_to {pin edge} {
  global stage_cache
  set key [get_full_name $pin],$edge
  if {[dict exists $stage_cache $key]} {
    return [dict get $stage_cache $key]
  }
  set here [arrival_ps $pin $edge]
  if {$here eq ""} {
    fail "[get_full_name $pin] has no clk arrival"
  }
  if {[$pin is_top_level_port]} {
    dict set stage_cache $key {}
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set from ""
  while {[$edges has_next]} {
    set graph_edge [$edges next]
    set source [$graph_edge from_pin]
    if {[$graph_edge role] eq "wire"} {
      set from [list wire $source $edge]
      break
    }
    foreach arc [$graph_edge timing_arcs] {
      if {[$arc to_edge_name] eq $edge && [arrival_ps $source [$arc from_edge_name]] ne ""} {
        set from [list cell $source [$arc from_edge_name]]
      }
    }
  }
  $edges finish
  if {$from eq ""} {
    fail "no clk path into [get_full_name $pin]"
  }
  lassign $from type source source_edge
  set delay [expr {$here - [arrival_ps $source $source_edge]}]
  set path [stages_to $source $source_edge]
  if {$type eq "cell"} {
    set name [get_full_name [$pin instance]]
    lappend path [list [cell_kind $name] cell $delay $name]
  } elseif {[$source is_top_level_port]} {
    lappend path [list port wire $delay [get_full_name $source]]
  } else {
    set kind [cell_kind [get_full_name [$source instance]]]
    if {$kind eq "trunk" && [cell_kind [get_full_name [$pin instance]]] ne "trunk"} {
      set kind branch
    }
    lappend path [list $kind wire $delay [get_full_name $source]]
  }
  dict set stage_cache $key $path
  return $path
}

set rows {port trunk branch padding leaf other}
proc add_path {totals path} {
  foreach stage $path {
    lassign $stage kind type delay
    dict set totals $kind,$type [expr {[dict get $totals $kind,$type] + $delay}]
  }
  return $totals
}
proc zero_totals {} {
  set totals {}
  foreach kind $::rows {
    foreach type {wire cell} {
      dict set totals $kind,$type 0.0
    }
  }
  return $totals
}

# top registers, as sign-off measures them
if {[catch {::clock_arrival::measure clk} measured]} {
  fail "no clk tree to measure: $measured"
}
lassign $measured name register_pins corner_means
if {![dict size $register_pins]} {
  fail "clk reaches no register of the top, or its tree is not propagated"
}
set signoff_mean [expr {[lindex $corner_means 1] * 1e12}]
set top [zero_totals]
set groups {}
set others {}
dict for {pin corners} $register_pins {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  set path [stages_to $pin $edge]
  set top [add_path $top $path]
  set group register
  foreach stage $path {
    set cell [lindex $stage 3]
    if {$cell eq "clock_column_root"} {
      set group column
    } elseif {[regexp {^clock_spare_[0-9]+$} $cell]} {
      set group spare
    }
    if {[lindex $stage 0] eq "other"} {
      dict set others $cell 1
    }
  }
  dict incr groups $group
}
set count [dict size $register_pins]
dict for {key value} $top {
  dict set top $key [expr {$value / $count}]
}

# partition clk pins
set partitions [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
if {![llength $partitions]} {
  fail "no partition instance in [$block getName]"
}
set columns {}
foreach partition $partitions {
  set pin [get_pins $partition/clk]
  set path [stages_to $pin rise]
  dict set columns $partition [add_path [zero_totals] $path]
  dict set pin_arrival $partition [arrival_ps $pin rise]
  foreach stage $path {
    if {[lindex $stage 0] eq "other"} {
      dict set others [lindex $stage 3] 1
    }
  }
}

# Every net of the trunk and branches must have extracted wires: a SPEF that
# missed them would leave only pin loads and understate the trunk.
foreach net [concat [list [$block findNet clk]] [lmap inst [$block getInsts] {
  if {[cell_kind [$inst getName]] ni {trunk branch padding}} continue
  [$inst findITerm Y] getNet
}]] {
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap] || $wire_cap <= 0.0} {
    fail "net [$net getName] has no wire capacitance in $::env(CLOCK_SPEF)"
  }
}

proc total {totals} {
  tcl::mathop::+ {*}[dict values $totals]
}
set top_total [total $top]
if {abs($top_total - $signoff_mean) > 0.05} {
  fail [format "stages add up to %.2f ps against the registers' mean of %.2f ps" $top_total $signoff_mean]
}

# breakdown table
set period [get_property [get_clocks clk] period]
puts [format "Clock insertion of %s, clk (%.0f ps), corner %s" [$block getName] $period $corner]
puts "Database $::env(CLOCK_DB)"
puts "Parasitics $::env(CLOCK_SPEF)"
puts "Partition view $::env(CLOCK_VIEW) (clk insertion [format %.1f $view_ps] ps)"
puts [format "Top registers: %d (%s), mean arrival %.1f ps as sign-off measures it" $count \
  [join [lmap {group number} $groups {format "%d %s" $number $group}] ", "] $signoff_mean]
puts ""
set labels {
  port,wire    "clk port to root (input drive and wire)"
  trunk,wire   "trunk wire"
  trunk,cell   "trunk buffers"
  branch,wire  "branch wire (taps, feeds, roots)"
  branch,cell  "branch buffers"
  padding,wire "padding wire"
  padding,cell "padding cells"
  leaf,wire    "leaf tree wire"
  leaf,cell    "leaf tree cells"
  other,wire   "other wire"
  other,cell   "other cells"
}
set header [format "%-40s %9s" "ps from the clk port" "top mean"]
foreach partition $partitions {
  append header [format " %11s" $partition]
}
puts $header
puts [string repeat - [string length $header]]
foreach {key label} $labels {
  set line [format "%-40s %9.1f" $label [dict get $top $key]]
  foreach partition $partitions {
    append line [format " %11.1f" [dict get $columns $partition $key]]
  }
  puts $line
}
set line [format "%-40s %9s" "partition clk pin" "-"]
foreach partition $partitions {
  append line [format " %11.1f" [dict get $pin_arrival $partition]]
}
puts $line
set line [format "%-40s %9s" "partition's own tree (view)" "-"]
foreach partition $partitions {
  append line [format " %11.1f" $view_ps]
}
puts $line
set line [format "%-40s %9.1f" "registers" $top_total]
foreach partition $partitions {
  append line [format " %11.1f" [expr {[dict get $pin_arrival $partition] + $view_ps}]]
}
puts $line
set line [format "%-40s %9s" "against the top's mean" "-"]
foreach partition $partitions {
  append line [format " %+11.1f" [expr {[dict get $pin_arrival $partition] + $view_ps - $top_total}]]
}
puts $line
set line [format "%-40s %9.1f" "share of the cycle (%)" [expr {100.0 * $top_total / $period}]]
puts $line
if {[dict size $others]} {
  puts "Cells outside the flow's clock names: [lsort [dict keys $others]]"
} else {
  puts "Every cell on these paths carries one of the flow's clock names."
}

proc add_to {name key value} {
  upvar $name sums
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

# Routed length of a net by layer, in um, from its wire's centre lines
proc routed_length {net} {
  set wire [$net getWire]
  set lengths {}
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set last [list [$point getX] [$point getY]]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set here [list [$point getX] [$point getY]]
      set segment [$shape cget -shape]
      if {[$segment isSegment]} {
        set length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        add_to lengths [[$segment getTechLayer] getName] [ord::dbu_to_microns $length]
      }
      set last $here
    }
  }
  return $lengths
}

proc driven_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return [[$inst findITerm Y] getNet]
}

proc summary {cells nets} {
  set lengths {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      fail "net [$net getName] has no routed wire"
    }
    dict for {layer length} [routed_length $net] {
      add_to lengths $layer $length
    }
  }
  set masters {}
  foreach cell $cells {
    dict incr masters [[[[ord::get_db_block] findInst $cell] getMaster] getName]
  }
  set total [expr {[dict size $lengths] ? [tcl::mathop::+ {*}[dict values $lengths]] : 0.0}]
  set by_layer [join [lmap layer [lsort [dict keys $lengths]] {
    if {[dict get $lengths $layer] < 0.5} continue
    format "%s %.0f" $layer [dict get $lengths $layer]
  }] ", "]
  set by_master [join [lmap master [lsort [dict keys $masters]] {format "%d %s" [dict get $masters $master] $master}] ", "]
  list $total $by_layer [llength $cells] $by_master
}

proc cells_matching {pattern} {
  lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    $inst getName
  }]
}

# trunk and branches
puts ""
puts "Routed wire and buffers (a tap off the trunk is counted with the trunk's net)"
set format "%-14s %7s  %-44s %5s  %s"
puts [format $format part "um" "by layer (um)" cells "masters"]
set trunk_cells [cells_matching {^clock_(root|early_.*|late_.*)$}]
set trunk_nets [lmap cell $trunk_cells {driven_net $cell}]
lappend trunk_nets [$block findNet clk]
lassign [summary $trunk_cells $trunk_nets] total by_layer number masters
puts [format $format trunk [format %.0f $total] $by_layer $number $masters]
foreach partition $partitions {
  set cells [cells_matching "^clock_(feed_$partition|delay_clock_feed_${partition}_\[0-9\]+|delay_eco_${partition}_\[0-9\]+)\$"]
  lassign [summary $cells [lmap cell $cells {driven_net $cell}]] total by_layer number masters
  puts [format $format $partition [format %.0f $total] $by_layer $number $masters]
}
set cells [cells_matching {^clock_(column_root|delay_column_[0-9]+)$}]
lassign [summary $cells [lmap cell $cells {driven_net $cell}]] total by_layer number masters
puts [format $format column [format %.0f $total] $by_layer $number $masters]
set cells [cells_matching {^clock_(spare_[0-9]+|delay_clock_spare_[0-9]+_[0-9]+)$}]
lassign [summary $cells [lmap cell $cells {driven_net $cell}]] total by_layer number masters
puts [format $format "spare nodes" [format %.0f $total] $by_layer $number $masters]

# Shortest route from the port to the farthest partition pin, and to the
# top registers' tree root
proc center_um {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [center_um [[$block findBTerm clk] getBBox]] port_x port_y
set farthest ""
set reach 0.0
foreach partition $partitions {
  lassign [center_um [[[$block findInst $partition] findITerm clk] getBBox]] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$distance > $reach} {
    set reach $distance
    set farthest $partition
  }
}
set die_x [ord::dbu_to_microns [[$block getDieArea] xMin]]

# Built tree to the farthest partition, padding aside
set built 0.0
foreach key {port,wire trunk,wire trunk,cell branch,wire branch,cell} {
  set built [expr {$built + [dict get $columns $farthest $key]}]
}
set padding [expr {[dict get $columns $farthest padding,wire] + [dict get $columns $farthest padding,cell]}]
set port_drive [dict get $columns $farthest port,wire]

# Ideal repeated wire
# Chains of five buffers at a fixed pitch are added to the loaded database
# (never written) and their nets estimated on one layer from the platform's
# RC. The delay per um is read between the second and the fifth buffer's
# inputs, where every stage sees the slew of its own kind. The chains hang
# on the clk net, so this runs after every figure above is taken.
source $rc_file
set clock_net [$block findNet clk]
set buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set pitches {50 75 100 150}
set chains {}
set row 0
foreach master $buffers {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    fail "no master $master"
  }
  foreach pitch $pitches {
    set input $clock_net
    set names {}
    for {set index 0} {$index < 5} {incr index} {
      set name repeater_${row}_$index
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setLocation [ord::microns_to_dbu [expr {$die_x + 2.0 + $index * $pitch}]] \
        [ord::microns_to_dbu [expr {2.0 + $row * 1.08}]]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      set input [odb::dbNet_create $block ${name}_net]
      $input setSigType CLOCK
      [$inst findITerm Y] connect $input
      lappend names $name
    }
    lappend chains [list $master $pitch $names]
    incr row
  }
}

set repeated {}
foreach layer {M5 M6} {
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  foreach chain $chains {
    lassign $chain master pitch names
    set first [arrival_ps [get_pins [lindex $names 1]/A] rise]
    set last [arrival_ps [get_pins [lindex $names 4]/A] rise]
    if {$first eq "" || $last eq ""} {
      fail "repeater chain of $master at $pitch um has no clk arrival"
    }
    lappend repeated [list $layer $master $pitch [expr {($last - $first) / (3.0 * $pitch)}]]
  }
}

puts ""
set top_padding [expr {[dict get $top padding,wire] + [dict get $top padding,cell]}]
puts [format "Built tree, padding aside: %s/clk %.1f ps at %.0f um from the clk port (%.0f ps/mm past the drive),\
  its registers %.1f ps, the top's registers %.1f ps" $farthest $built $reach \
  [expr {1000.0 * ($built - $port_drive) / $reach}] [expr {$built + $view_ps}] [expr {$top_total - $top_padding}]]
puts ""
puts [format "Repeated wire, ps/mm at %s (chains of five buffers, estimated wires)" $corner]
set line [format "%-5s %-20s" layer buffer]
foreach pitch $pitches {
  append line [format " %8s" "${pitch} um"]
}
puts $line
foreach layer {M5 M6} {
  foreach master $buffers {
    set line [format "%-5s %-20s" $layer $master]
    foreach result $repeated {
      lassign $result result_layer result_master pitch rate
      if {$result_layer eq $layer && $result_master eq $master} {
        append line [format " %8.0f" [expr {1000.0 * $rate}]]
      }
    }
    puts $line
  }
}

# The clk port at the row's centre instead of its west end
lassign [center_um [$block getDieArea]] centre_x
set centre_reach 0.0
foreach partition $partitions {
  lassign [center_um [[[$block findInst $partition] findITerm clk] getBBox]] x y
  set centre_reach [expr {max($centre_reach, abs($x - $centre_x) + abs($y - $port_y))}]
}

puts ""
puts "Shorter trunk: the farthest partition pin on the fastest repeated wire, with the same input drive,\
  and the registers behind it (the top's registers would be balanced to these)"
set format "%-5s %-20s %8s %12s %14s %14s"
puts [format $format layer buffer "pitch" "reach um" "pin ps" "registers ps"]
foreach layer {M5 M6} {
  set best ""
  foreach result $repeated {
    if {[lindex $result 0] eq $layer && ($best eq "" || [lindex $result 3] < [lindex $best 3])} {
      set best $result
    }
  }
  lassign $best result_layer master pitch rate
  foreach distance [list $reach $centre_reach] {
    set pin [expr {$port_drive + $rate * $distance}]
    puts [format $format $layer $master "$pitch um" [format %.0f $distance] [format %.1f $pin] \
      [format %.1f [expr {$pin + $view_ps}]]]
  }
}
puts [format "Reach %.0f um is the clk port where it stands, %.0f um a port at the row's centre." $reach $centre_reach]
