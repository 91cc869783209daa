source scripts/checks.tcl

open_database both

# TREE
# Latencies on ideal clocks are zero and would pass every limit, so a
# database without a tree fails here and nothing else is measured.
if {![clock_tree_built clk_pix]} {
  set net [[[block] findBTerm clk_pix] getNet]
  verdict 0 "clock tree: no built tree on clk_pix, whose port still drives [llength [$net getITerms]] pins directly"
  finish
}

time_layout
say "Clock tree of clk_pix, $::clocks, $::wires"

# INSERTION AT SS
set latencies [dict create]
foreach scene {slow fast} {
  dict set latencies $scene [register_latencies clk_pix $scene]
  if {[dict size [dict get $latencies $scene]] == 0} {
    error "no register latency of clk_pix at $scene"
  }
}

# Spare flops are sinks of the tree like any register and count here.
set spare_flops {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match $::env(SPARE_PREFIX)* $name]} {
    lappend spare_flops $name
  }
}
set timed_spares [llength [dict keys [dict get $latencies slow] $::env(SPARE_PREFIX)*]]
set slow [dict values [dict get $latencies slow]]
set insertion [tcl::mathfunc::max {*}$slow]
set mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
verdict [expr {$insertion < $::env(CLOCK_INSERTION_LIMIT_PS)}] [format \
  "insertion at SS: %.1f ps at the latest of %d registers, %d of them spare flops, mean %.1f ps, limit %s ps" \
  $insertion [llength $slow] $timed_spares $mean $::env(CLOCK_INSERTION_LIMIT_PS)]

# SPARE FLOPS
# A spare flop must be a balanced sink of clk_pix, so that a later metal
# change can use it without touching the tree. Its arrival is shown beside
# the spread of the other registers, and a spare flop without an arrival
# fails.
if {[llength $spare_flops] == 0} {
  verdict 0 "spare flops: none named $::env(SPARE_PREFIX)* in $::env(CHECK_DB)"
} else {
  foreach scene {slow fast} {
    set corner [dict get {slow SS fast FF} $scene]
    set arrivals {}
    set missing {}
    foreach name $spare_flops {
      if {[dict exists $latencies $scene $name]} {
        lappend arrivals [dict get $latencies $scene $name]
      } else {
        lappend missing $name
      }
    }
    set others {}
    dict for {name latency} [dict get $latencies $scene] {
      if {![string match $::env(SPARE_PREFIX)* $name]} {
        lappend others $latency
      }
    }
    set spread_low [tcl::mathfunc::min {*}$others]
    set spread_high [tcl::mathfunc::max {*}$others]
    if {[llength $arrivals] == 0} {
      verdict 0 [format "spare flops at %s: none of %d has a clk_pix arrival, such as %s" \
        $corner [llength $spare_flops] [lindex $missing 0]]
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set place [expr {$earliest >= $spread_low && $latest <= $spread_high ? "within" : "outside"}]
    set text [format "spare flops at %s: %d of %d with a clk_pix arrival, %.1f to %.1f ps, %s the register spread of %.1f to %.1f ps" \
      $corner [llength $arrivals] [llength $spare_flops] $earliest $latest $place $spread_low $spread_high]
    if {[llength $missing]} {
      append text ", no arrival at [join [lrange $missing 0 2] {, }]"
    }
    verdict [expr {[llength $missing] == 0}] $text
  }
}

# PORT REGISTER SKEW AT SS
# Registers that capture from pix_in_* or launch to pix_out_*.
set port_registers {}
foreach end [find_timing_paths -scenes slow -from [get_ports pix_in_*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[get_property $end endpoint] instance]]
}
foreach end [find_timing_paths -scenes slow -to [get_ports pix_out_*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} continue
  lappend port_registers [get_full_name [$start instance]]
}
set port_latencies {}
foreach name [lsort -unique $port_registers] {
  if {![dict exists $latencies slow $name]} {
    error "port register $name has no clk_pix latency"
  }
  lappend port_latencies [dict get $latencies slow $name]
}
if {[llength $port_latencies] == 0} {
  error "no register on the pix_in_* or pix_out_* paths"
}
set earliest [tcl::mathfunc::min {*}$port_latencies]
set latest [tcl::mathfunc::max {*}$port_latencies]
verdict [expr {$latest - $earliest < $::env(PORT_SKEW_LIMIT_PS)}] [format \
  "port register skew at SS: %.1f ps over %d registers (%.1f to %.1f ps), limit %s ps" \
  [expr {$latest - $earliest}] [llength $port_latencies] $earliest $latest $::env(PORT_SKEW_LIMIT_PS)]

# SRAM LEAD
# For each SRAM, the latency of the earliest register that feeds any of its
# inputs less the latency at its clock pin, beside the SRAM's hold. It is
# reported for the record; the SRAM input hold checks judge the inputs.
set srams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] == 0} {
  error "no SRAM in $::env(CHECK_DB)"
}

foreach scene {slow fast} {
  set values [dict values [dict get $latencies $scene]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst ""
  foreach sram $srams {
    set clock_pin [get_pins $sram/$::env(MACRO_CLOCK_PIN)]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input"] {
      if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
        lappend inputs $pin
      }
    }
    set sram_latency [pin_latency $clock_pin clk_pix $scene]
    if {$sram_latency eq ""} {
      error "$sram has no clk_pix latency at $scene"
    }

    set feeding {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $latencies $scene $name]} {
        lappend feeding [list [dict get $latencies $scene $name] $name]
      }
    }
    if {[llength $feeding] == 0} {
      error "no clk_pix register feeds $sram"
    }
    lassign [lindex [lsort -real -index 0 $feeding] 0] register_latency register

    set hold_end [lindex [find_timing_paths -scenes $scene -path_delay min -to $inputs \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$hold_end eq ""} {
      error "no hold check at the inputs of $sram at $scene"
    }
    set hold [ps [$hold_end margin]]
    set lead [expr {$register_latency - $sram_latency}]
    set mean_lead [expr {$mean - $sram_latency}]
    if {$worst eq "" || $lead - $hold < [lindex $worst 0] - [lindex $worst 1]} {
      set worst [list $lead $hold $sram $register $mean_lead]
    }
  }
  lassign $worst lead hold sram register mean_lead
  set corner [dict get {slow SS fast FF} $scene]
  say [format \
    "SRAM lead at %s: %.1f ps, %s ahead of %s, hold %.1f ps (%.1f ps ahead of the mean register)" \
    $corner $lead $sram $register $hold $mean_lead]
}

finish
