# Scan chains traced in the routed tile, for the shift simulation
foreach lef [concat $::env(TECH_LEF) $::env(LEF_FILES)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

set block [ord::get_db_block]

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

# Lengths that the stitcher reported
set reported {}
set source [open $::env(CHAIN_REPORT)]
foreach line [split [read $source] \n] {
  if {[regexp {^chain (\d+): .* (\d+) flops$} $line -> chain flops]} {
    dict set reported $chain $flops
  }
}
close $source

# Spare flops hold SI at a tie cell and are on no chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

# Chains, from each scan output back to its scan input
# Buffers pass, inverters and each flop's QN invert, and a flop hands on to
# the net at its SI. Anything else on the way is a break in the chain.
set chains [llength [get_ports scan_in*]]
set plusargs [open $::env(OUT) w]
set traced 0
set seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  while 1 {
    lassign [driver $net] kind pin
    if {$kind eq "port"} {
      if {[$pin getName] ne "scan_in\[$chain\]"} {
        error "chain $chain starts at [$pin getName]"
      }
      break
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set cell [get_lib_cells */$master]
    if {[get_property $cell is_buffer]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[get_property $cell is_inverter]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm SI] ne "NULL" && [[$pin getMTerm] getName] eq "QN"} {
      if {[dict exists $seen [$inst getName]]} {
        error "chain $chain: [$inst getName] is on chain [dict get $seen [$inst getName]] too"
      }
      dict set seen [$inst getName] $chain
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } else {
      error "chain $chain: [$inst getName] ($master) drives the chain"
    }
  }

  if {![dict exists $reported $chain] || [dict get $reported $chain] != $flops} {
    error "chain $chain: $flops flops traced, the stitch report gives [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : "none"}]"
  }
  puts "chain $chain: $flops flops, $inversions inversions"
  puts $plusargs "+length$chain=$flops +invert$chain=[expr {$inversions % 2}]"
  incr traced $flops
}
close $plusargs

if {$traced != $scan_flops} {
  error "[expr {$scan_flops - $traced}] of $scan_flops scan flops are on no chain"
}
puts "Scan chains: $chains chains, $traced flops traced"
