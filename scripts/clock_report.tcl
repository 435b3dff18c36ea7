# Clock insertion delay and skew of a built tree, and the SRAMs' early clock.
# Usage: CLOCK_DB=<.odb> [CLOCK_SPEF=<.spef>] CLOCK_SDC=<.sdc> [SRAM_LEAD_PS=50] [SRAM_WINDOW_PS=15]
# openroad -exit -no_init clock_report.tcl. Without a SPEF, placement parasitics are estimated.

proc finish {ok message} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}]: $message"
  exit [expr {$ok ? 0 : 1}]
}

foreach name {CLOCK_DB CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    finish 0 "$name is not set or not readable"
  }
}
set lead_wanted [expr {[info exists ::env(SRAM_LEAD_PS)] ? $::env(SRAM_LEAD_PS) : 50.0}]
set window [expr {[info exists ::env(SRAM_WINDOW_PS)] ? $::env(SRAM_WINDOW_PS) : 15.0}]
set platform /opt/orfs/flow/platforms/asap7
set failures 0

proc report {ok what} {
  global failures
  puts [format "  %-5s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr failures
  }
}

# slow and fast corners
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
read_db $::env(CLOCK_DB)
set ::env(PLATFORM_DIR) $platform
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/parasitics.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {![info exists ::env(CLOCK_SPEF)]} {
  estimate_parasitics -placement
}

# registers of each clock, macros aside
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] name pins corner_means
  if {![dict size $pins]} {
    report 0 "$name has no propagated tree"
    continue
  }
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    set mean [expr {[dict get $corner_means $corner] * 1e12}]
    dict set means $name $corner $mean
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "  %-8s %-4s %5d registers, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
      $name $corner [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
  }
}

# SRAM clock pins against the mean arrival at the clk registers
set block [ord::get_db_block]
set rams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr rams
  set pin [get_pins [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    report 0 "[$inst getName]/clk is not on the clk tree"
    continue
  }
  foreach corner {slow fast} {
    set arrival [expr {[dict get $arrivals clk $corner] * 1e12}]
    set lead [expr {[dict get $means clk $corner] - $arrival}]
    # The lead shrinks with the cell delays at the fast corner, so only its
    # sign is held there.
    if {$corner eq "slow"} {
      set ok [expr {abs($lead - $lead_wanted) <= $window}]
      set bound [format "%.0f +- %.0f ps" $lead_wanted $window]
    } else {
      set ok [expr {$lead > 0}]
      set bound "ahead"
    }
    report $ok [format "%s/clk %s: %.1f ps, %.1f ps ahead of the registers (%s)" \
      [$inst getName] $corner $arrival $lead $bound]
  }
}
report [expr {$rams > 0}] "$rams SRAMs found"

finish [expr {$failures == 0}] "clock tree of [$block getName], $failures failed"
