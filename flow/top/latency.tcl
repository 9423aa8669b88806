# psc_top clock latencies: measures and latency buffers, for the clock tree
# and global routing stages

# Tile flops
# A tile flop's arrival is the tile clock pin plus the mean of the minimum and
# maximum clock tree paths in the tile's slow timing view, at the pin's slew,
# plus the offset of the flops' mean from that midpoint.
set parasitics -placement
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *psc_tile.slow.lib]
set source [open $view]
set text [read $source]
close $source
set tile_paths {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  regexp $pattern $text -> template values
  lappend tile_paths [split $values ,]
}
set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
regexp $pattern $text -> slews
set slews [split $slews ,]

proc tile_latency {slew} {
  set latency 0.0
  foreach values $::tile_paths {
    set i 1
    while {$i < [llength $::slews] - 1 && [lindex $::slews $i] < $slew} {
      incr i
    }
    set x0 [lindex $::slews [expr {$i - 1}]]
    set x1 [lindex $::slews $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    set latency [expr {$latency + ($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) / 2}]
  }
  return $latency
}

proc arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The flops' mean insertion, from the tile's own timing session, lies above
# the midpoint of the view's paths: 206.8 ps against 188.5 ps at SS (run 12).
# The offset between the two at that session's clock slew is added to the
# view's midpoint.
set source [open [file rootname $view].insertion]
set insertion [read $source]
close $source
if {![regexp {mean ([-0-9.]+) .* port_slew ([-0-9.]+)} $insertion -> tile_mean tile_port_slew]} {
  error "cannot read the tile's insertion from [file rootname $view].insertion"
}
set tile_offset [expr {$tile_mean - [tile_latency $tile_port_slew]}]
puts [format "latency tiles: flops' mean %.1f ps, %.1f ps above the view's midpoint" $tile_mean $tile_offset]

proc measure_tiles {} {
  lmap pin [get_pins u_tile_*/clk] {
    expr {[get_property $pin arrival_max_rise] + [tile_latency [get_property $pin slew_max_rise]] + $::tile_offset}
  }
}

proc register_pins {clock} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] {
    if {$clock in [lmap each [get_property $pin clocks] { get_name $each }]} {
      lappend found $pin
    }
  }
  return $found
}

# The core registers, without the result port's, which follow them
proc measure_registers {} {
  set result {}
  foreach pin [result_pins] {
    dict set result [get_full_name $pin] 1
  }
  arrivals [lmap pin [register_pins clk] {
    if {[dict exists $result [get_full_name $pin]]} continue
    set pin
  }]
}

# Clock pins of the result port's registers, which have a tree of their own
proc result_pins {} {
  get_pins -of_objects [get_cells u_result_port.*] -filter "is_register_clock == 1"
}

proc measure_result {} {
  arrivals [result_pins]
}

proc measure_srams {} {
  arrivals [get_pins -hierarchical */rclk]
}

proc measure_divider {} {
  arrivals [get_pins -of_objects [get_cells u_clock_divider.divided_clk*] -filter "is_register_clock == 1"]
}

proc measure_register_clock {} {
  arrivals [register_pins clk_reg]
}

# Adds latency buffers in front of a root until its sinks reach the target
proc pad_root {root name target} {
  set box [[[ord::get_db_block] findInst $root] getBBox]
  set x [expr {[$box xCenter] / double($::units)}]
  set y [expr {[$box yCenter] / double($::units)}]
  set added 0
  while {1} {
    estimate_parasitics $::parasitics
    set gap [expr {$target - [mean [measure_$name]]}]
    if {$gap < $::latency_step / 2 || $added >= 24} {
      break
    }
    insert_buffer -buffer_cell $::latency_buffer -load_pins [list $root/A] \
      -location [list $x $y] -buffer_name ${name}_delay -net_name ${name}_delay_out
    incr added
  }
  puts [format "latency %s: %d buffers, %.1f ps left to the target of %.1f ps" $name $added $gap $target]
}

proc report_latency {name} {
  set values [measure_$name]
  puts [format "latency %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

# Roots of the registers, the result port, the SRAMs and the divider
proc trimmed_roots {} {
  lmap name {clock_registers clock_result clock_srams clock_divider} {
    get_name [get_cells -regexp "${name}\\d*"]
  }
}

# Latency buffers toward a target on the routed design. The three roots get
# the same buffers, of the roots' own cell so that the trunk's load stays as
# it was (with BUFx2 the tiles' pins came 14 ps earlier, run 15). Returns the
# new buffers.
proc trim_top_latency {target} {
  set block [ord::get_db_block]
  set roots [trimmed_roots]
  set gap [expr {$target - [mean [measure_registers]]}]
  set count [expr {max(0, int(round($gap / $::trim_step)))}]
  puts [format "latency trim: registers %.1f ps short of the target, %d buffers a root" $gap $count]

  set added {}
  foreach root $roots {
    set box [[$block findInst $root] getBBox]
    set x [expr {[$box xCenter] / double($::units)}]
    set y [expr {[$box yCenter] / double($::units)}]
    for {set i 0} {$i < $count} {incr i} {
      set before [lmap inst [$block getInsts] { $inst getName }]
      insert_buffer -buffer_cell $::clock_trunk_buffer -load_pins [list $root/A] \
        -location [list $x $y] -buffer_name ${root}_trim -net_name ${root}_trim_out
      foreach inst [$block getInsts] {
        if {[string match ${root}_trim* [$inst getName]] && [$inst getName] ni $before} {
          lappend added $inst
        }
      }
    }
  }

  return $added
}

# The same flavor of the roots' cell, whichever lands the registers nearest
# the target. The flavors share one layout, so the routes stay as they are.
proc trim_root_flavor {target} {
  set roots [trimmed_roots]
  regsub {_[A-Z]+$} $::clock_trunk_buffer {} base
  set best {}
  foreach flavor {SL L R} {
    foreach root $roots {
      replace_cell [get_cells $root] ${base}_$flavor
    }
    set miss [expr {abs([mean [measure_registers]] - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $flavor $miss]
    }
  }
  foreach root $roots {
    replace_cell [get_cells $root] ${base}_[lindex $best 0]
  }
  puts [format "latency trim: roots as %s, registers %.1f ps from the target" {*}$best]
}

# The result port's root, its trims and its latency buffers, each in the
# flavor that lands the result port's registers nearest the target, one
# after another. The flavors share one layout, so the routes stay as they
# are. The latency buffers come in steps of about 20 ps, and on the global
# routes the result port ended 24 ps after the core registers against a
# target of 10 (run 29); each buffer in SLVT takes about 11 ps off.
proc trim_result_flavor {target} {
  set names [lsort [lmap cell [get_cells -regexp {(clock_result|result_delay).*}] { get_name $cell }]]
  foreach name $names {
    set cell [get_cells $name]
    regsub {_[A-Z]+$} [get_property $cell ref_name] {} base
    set best {}
    foreach flavor {R L SL} {
      replace_cell $cell ${base}_$flavor
      set miss [expr {abs([mean [measure_result]] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $flavor $miss]
      }
    }
    replace_cell $cell ${base}_[lindex $best 0]
  }
  puts [format "latency trim: result port's %d clock buffers, registers %.1f ps from the target" \
    [llength $names] [expr {[mean [measure_result]] - $target}]]
}

# Clock pins of the registers on port paths: those that an input reaches
# and those that reach an output, which sign-off holds to the registers'
# mean arrival
proc port_register_pins {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] \
      -group_path_count 100000 -endpoint_path_count 20] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  set pins {}
  foreach pin [register_pins clk] {
    if {[dict exists $found [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no register on a port path"
  }
  return $pins
}

# Leaf clock buffers of port registers that lie more than cap ps from the
# registers' mean take the flavor that brings them nearest it. The tree
# builder leaves single leaves up to 35 ps after the mean (the spine's drain
# ready registers, run 29). The flavors share one layout, so the routes
# stay as they are.
proc even_port_leaves {cap} {
  set pins [port_register_pins]
  set mean [mean [concat [measure_registers] [measure_result]]]
  set leaves {}
  foreach pin $pins {
    if {abs([get_property $pin arrival_max_rise] - $mean) <= $cap} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[string match BUF* [get_property $driver ref_name]]} {
      dict lappend leaves [get_full_name $driver] $pin
    }
  }
  dict for {leaf leaf_pins} $leaves {
    set cell [get_cells $leaf]
    regsub {_[A-Z]+$} [get_property $cell ref_name] {} base
    set best {}
    foreach flavor {R L SL} {
      replace_cell $cell ${base}_$flavor
      set miss [tcl::mathfunc::max {*}[lmap pin $leaf_pins { expr {abs([get_property $pin arrival_max_rise] - $mean)} }]]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $flavor $miss]
      }
    }
    replace_cell $cell ${base}_[lindex $best 0]
    puts [format "port leaf %s: %d port registers, %s, at most %.1f ps from the mean" $leaf [llength $leaf_pins] {*}$best]
  }
  puts [format "port leaves: %d of %d port registers' leaves changed" [dict size $leaves] [llength $pins]]
}
