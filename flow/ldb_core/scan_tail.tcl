# Top chain behind the partitions

# The stitcher puts the top's own chain 0 in front of u_nibble_0. Equivalence
# then meets a partition input that the layout drives from new logic, which
# it cannot declare (only ports can be). So the top's flops move behind
# u_nibble_5: scan_in[0] feeds u_nibble_0 again, as in the RTL, and the top's
# flops and lockup latch sit between u_nibble_5/scan_out[0] and the
# scan_out[0] port, which equivalence accepts as inserted scan.
set block [ord::get_db_block]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Placement buffers can stand between the lockup latch and u_nibble_0 (one
# did in R15, with the partition's R15 views). They go once the partition
# takes scan_in[0] again.
set latch [$block findInst scan_lockup_0]
set partition_in [[$block findInst u_nibble_0] findITerm {scan_in[0]}]
set partition_out [[$block findInst u_nibble_5] findITerm {scan_out[0]}]
set between {}
set net [$partition_in getNet]
while {$latch ne "NULL" && $net ne [[$latch findITerm Q] getNet]} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [llength [net_loads $net]] != 1} {
    break
  }
  lappend between [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$latch eq "NULL" || $net ne [[$latch findITerm Q] getNet]} {
  utl::error FLW 20 "chain 0 does not end in front of u_nibble_0/scan_in\[0\]"
}
set chain_end [[$latch findITerm Q] getNet]

# the chain's first flop and the net that enters it
set first ""
set entry ""
foreach iterm [$block getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[0\]"} {
      set first $iterm
      set entry $net
    }
  }
}
if {$first eq ""} {
  # a port buffer stands between the port and the first flop
  set port_net [[$block findBTerm {scan_in[0]}] getNet]
  foreach load [net_loads $port_net] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach next [net_loads [[$inst findITerm Y] getNet]] {
        if {[[$next getMTerm] getName] eq "SI"} {
          set first $next
          set entry [$next getNet]
        }
      }
    }
  }
}
if {$first eq ""} {
  utl::error FLW 21 "no scan flop is fed from scan_in\[0\]"
}

# scan_in[0] straight into u_nibble_0
$partition_in disconnect
$partition_in connect $entry
foreach buffer $between {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# u_nibble_5's chain 0 into the first top flop, and the lockup latch onto
# whatever u_nibble_5 drove (the scan_out[0] port or its buffer)
set tail [$partition_out getNet]
set port_loads [net_loads $tail]
set port_terms [$tail getBTerms]
$first disconnect
$first connect $tail
foreach load $port_loads {
  $load disconnect
  $load connect $chain_end
}
foreach bterm $port_terms {
  $bterm connect $chain_end
}
utl::report "Scan chain 0: the top's flops now follow u_nibble_5"
