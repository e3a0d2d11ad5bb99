# Faster clock leaves for the latest registers

# The tree is balanced on the placement estimate, and a few leaves come out of routing up to
# 0.2 ns later than that estimate, mostly long buf_2 to buf_8 nets below clock gates in
# crowded rows (run skew-probe-1). Each clock buffer between such a register and the spine,
# through gates and taps, is upsized one step while that brings its late registers in and no
# register below it falls more than the SRAM lead ahead of the register mean.
set late_margin 0.15
set early_limit 0.25
set late_stops {clock_spine_* clock_branch_*}

# List the register clock pins and their mean
set register_pins {}
foreach sink [clock_sink_arrivals] {
  if {[lindex $sink 1] eq "register"} {
    lappend register_pins [get_pins [lindex $sink 0]]
  }
}
set late_mean [mean_arrival $register_pins]

# Collect the register clock pins below a clock buffer
proc registers_below {name} {
  set pins {}
  set nets [list [[[[ord::get_db_block] findInst $name] findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      set gated [$inst findITerm GCLK]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend nets [$gated getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# Upsize in rounds, leaf first and latest first, and keep a size only where it helps
set upsized 0
set tried 0
for {set round 0} {$round < 3} {incr round} {
  # Walk up from each late register to its gate or tap
  set late_cells {}
  set late_count 0
  foreach pin $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $late_mean + $late_margin} continue
    incr late_count
    set iterm [sta::sta_to_db_pin $pin]
    set depth 0
    while {[$iterm getNet] ne "NULL"} {
      set driver {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[lsearch -glob $late_stops $name] >= 0} break

      # Pass through a clock gate to the buffers above it
      if {[$inst findITerm GCLK] ne "NULL"} {
        set iterm [$inst findITerm CLK]
        continue
      }
      if {![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]} break
      if {![dict exists $late_cells $name]} {
        dict set late_cells $name [list $depth 0.0]
      }
      lassign [dict get $late_cells $name] known worst
      dict set late_cells $name [list [expr {min($known, $depth)}] [expr {max($worst, $arrival)}]]
      set iterm [$inst findITerm A]
      incr depth
    }
  }
  set kept $upsized
  if {!$round} {
    set first_late $late_count
  }
  foreach entry [lsort -real -decreasing -index 2 [lsort -integer -index 1 [lmap {name values} $late_cells {
    list $name {*}$values
  }]]] {
    lassign $entry name depth worst
    set master [[[$block findInst $name] getMaster] getName]
    set larger [next_size $master]
    if {$larger eq ""} continue
    set pins [registers_below $name]
    if {![llength $pins]} continue
    set latest_before [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    replace_cell $name $larger
    incr tried
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set latest_after [tcl::mathfunc::max {*}$arrivals]
    if {$latest_after < $latest_before - 0.005 && [tcl::mathfunc::min {*}$arrivals] > $late_mean - $early_limit} {
      incr upsized
    } else {
      replace_cell $name $master
    }
  }
  if {$upsized == $kept} break
}
set latest [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
note [format "Late clock leaves: %d registers over %.2f ns past the mean of %.3f ns, %d buffers tried, %d upsized; latest register %.3f ns past the mean" \
  $first_late $late_margin $late_mean $tried $upsized [expr {$latest - $late_mean}]]
