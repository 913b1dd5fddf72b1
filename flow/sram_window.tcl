set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing_setup.tcl
source $flow_dir/clock_report.tcl

# WINDOWS
# One line a clock pin and corner: macro key, pin, corner, least and most
# advance in ns. Every line must match a clock pin of the layout.
set windows {}
set source [open $::env(SRAM_WINDOWS)]
set number 0
while {[gets $source line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
    puts "SRAM window file $::env(SRAM_WINDOWS) line $number unparsed: $line"
    exit 1
  }
  lassign $line key pin corner least most
  dict set windows "$key $pin $corner" [list $least $most]
}
close $source

# DATABASE AND EXTRACTED PARASITICS
read_db $::env(SRAM_WINDOW_DB)
set ::clock_tree_built 1
read_constraints
set spef [file rootname $::env(SRAM_WINDOW_DB)]
if {[file exists ${spef}_slow.spef] && [file exists ${spef}_fast.spef]} {
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef
} elseif {[file exists $spef.spef]} {
  read_spef $spef.spef
} else {
  puts "SRAM window: no SPEF beside $::env(SRAM_WINDOW_DB)"
  exit 1
}

# WORST PATHS AT A MACRO PORT
# Slack of the worst path of one kind with its pin and the Liberty setup or
# hold at its end, or empty where none is timed. A read path also gives the
# macro's clock-to-output, from its clock pin's arrival at that side.
proc clock_edge {pin scene side} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {$side eq "max" ? $late : $early}
}

proc worst_path {side scene direction pins {clock_pin {}}} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene $direction $pins -sort_by_slack] 0]
  if {$path eq "" || abs([$path slack]) > 1e-6} {
    return {}
  }
  set found [list [expr {[$path slack] * 1e9}] [expr {[$path margin] * 1e9}]]
  if {$direction eq "-to"} {
    return [linsert $found 1 [file tail [get_full_name [$path pin]]]]
  }
  set output [lindex [get_property $path points] 0]
  set delay [expr {[get_property $output arrival] - [clock_edge $clock_pin $scene $side]}]
  linsert $found 1 [file tail [get_full_name [get_property $output pin]]] $delay
}

proc slack_text {found} {
  if {$found eq ""} {
    return "none"
  }
  if {[llength $found] == 3} {
    lassign $found slack pin margin
    return [format "%+.3f (%s, Liberty %.3f)" $slack $pin $margin]
  }
  lassign $found slack pin delay margin
  format "%+.3f (%s %.3f after the clock, flop Liberty %.3f)" $slack $pin $delay $margin
}

# ADVANCE AGAINST WINDOW
# The advance is taken over the mean clk register leaf, as the clock report
# takes it. Every path at a macro port moves with its clock pin, so each
# slack below is also how far that pin's advance can move before the path
# fails.
set failed 0
set checked {}
foreach scene {slow fast} {
  set mean [mean [dict values [register_latencies clk $scene]]]
  foreach {name iterm} [sram_clock_pins] {
    set advance [expr {$mean - [rise_arrival [get_pins $name] $scene]}]
    set instance [file dirname $name]
    set clock_pin [file tail $name]
    set port [string index $clock_pin 0]
    set inputs [get_pins -quiet [lmap group {ADDR* BM* DIN* MEN REN WEN} { string cat $instance/${port}_ $group }]]
    set outputs [get_pins -quiet $instance/${port}_DOUT*]

    set input_hold [worst_path min $scene -to $inputs]
    set input_setup [worst_path max $scene -to $inputs]
    set read_setup [expr {[llength $outputs] ? [worst_path max $scene -through $outputs [get_pins $name]] : {}}]
    set read_hold [expr {[llength $outputs] ? [worst_path min $scene -through $outputs [get_pins $name]] : {}}]
    set lower [lmap found [list $input_hold $read_setup] { if {$found eq ""} continue; expr {$advance - [lindex $found 0]} }]
    set upper [lmap found [list $input_setup $read_hold] { if {$found eq ""} continue; expr {$advance + [lindex $found 0]} }]
    puts [format "SRAM paths %s %s: inputs hold %s, setup %s; reads setup %s, hold %s; advance %.3f ns, paths met from %.3f to %.3f ns" \
      $name $scene [slack_text $input_hold] [slack_text $input_setup] [slack_text $read_setup] [slack_text $read_hold] \
      $advance [tcl::mathfunc::max {*}$lower] [tcl::mathfunc::min {*}$upper]]

    if {![regexp {\.(u_[a-z0-9]+)\.u_macro$} $instance -> key] || ![dict exists $windows "$key $clock_pin $scene"]} {
      puts [format "SRAM window %s %s: advance %.3f ns, no window, FAIL" $name $scene $advance]
      incr failed
      continue
    }
    dict set checked "$key $clock_pin $scene" 1
    lassign [dict get $windows "$key $clock_pin $scene"] least most
    set verdict [expr {$advance >= $least && $advance <= $most ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failed
    }
    puts [format "SRAM window %s %s: advance %.3f ns, window %.2f to %.2f ns, %s" $name $scene $advance $least $most $verdict]
  }
}

foreach entry [dict keys $windows] {
  if {![dict exists $checked $entry]} {
    puts "SRAM window $entry: no such clock pin in the layout, FAIL"
    incr failed
  }
}
puts "SRAM windows: [dict size $checked] checked, $failed failed"
if {$failed} {
  exit 1
}
