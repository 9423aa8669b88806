# Scan chains of a hand-off netlist, traced from each scan output back to its scan input
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Chains of the partitions inside this level, from their own lists
set partition_chains {}
foreach list $::env(PARTITION_CHAINS) {
  set source [open $list]
  foreach line [split [read $source] \n] {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(yes|no)\s+} $line -> chain in out flops inverts]} {
      error "$list: can't read '$line'"
    }
    dict set partition_chains $chain [list $flops [expr {$inverts eq "yes"}]]
  }
  close $source
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  error "net [$net getName] has no driver"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

# Trace
# Buffers pass, inverters and each scan flop's QN invert, and a flop hands on
# to the net at its SI. A partition's scan output hands on to its scan input
# of the same chain, with that chain's length and inversion. Anything else on
# the way is a break in the chain.
set chains [llength [get_ports scan_in*]]
set rows {}
set own_flops 0
set seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set partitions {}
  while 1 {
    lassign [driver $net] kind pin
    if {$kind eq "port"} {
      if {[$pin getName] ne "scan_in\[$chain\]"} {
        error "chain $chain starts at [$pin getName]"
      }
      break
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set output [[$pin getMTerm] getName]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} $output -> inner]} {
        error "chain $chain: [$inst getName]/$output drives the chain"
      }
      if {![dict exists $partition_chains $inner]} {
        error "chain $chain: [$master getName] has no chain $inner in its list"
      }
      lassign [dict get $partition_chains $inner] length inverts
      incr flops $length
      incr inversions $inverts
      lappend partitions "[$inst getName] chain $inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm SI] ne "NULL" && $output eq "QN"} {
      if {[dict exists $seen [$inst getName]]} {
        error "chain $chain: [$inst getName] is on chain [dict get $seen [$inst getName]] too"
      }
      dict set seen [$inst getName] $chain
      incr flops
      incr own_flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } else {
      error "chain $chain: [$inst getName] ([$master getName]) drives the chain"
    }
    if {$net eq "NULL"} {
      error "chain $chain is open at [$inst getName]"
    }
  }
  if {$flops == 0 || $flops > $::env(CHAIN_LENGTH_MAX)} {
    error "chain $chain holds $flops flops"
  }
  set where [expr {[llength $partitions] ? [join $partitions ", "] : $::env(DESIGN)}]
  lappend rows [format "%-5d %-14s %-15s %5d  %-7s %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $flops [expr {$inversions % 2 ? "yes" : "no"}] $where]
}

# A spare flop stays off the chains, its scan input on its cluster's tie
# net, until an ECO links it; every other scan flop must be on a chain.
set unchained {}
set spare_flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [dict exists $seen [$inst getName]]} {
    continue
  }
  set net [$si getNet]
  if {[string match spare_* [$inst getName]] && $net ne "NULL" && [regexp {^spare_.+_low$} [$net getName]]} {
    incr spare_flops
  } else {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  error "[llength $unchained] of $scan_flops scan flops of $::env(DESIGN) are on no chain, such as [lindex $unchained 0]"
}

set list [open $::env(OUT) w]
puts $list "# Scan chains of $::env(DESIGN), traced in its netlist by flow/handoff/scan_chains.tcl"
puts $list "# $spare_flops spare flops of its own are on no chain (scan input on a tie net)"
puts $list "# chain scan_in       scan_out        flops  inverts partition"
puts $list [join $rows \n]
close $list
puts "Scan chains of $::env(DESIGN): $chains chains, $own_flops of its $scan_flops scan flops, $spare_flops spare flops unchained"
