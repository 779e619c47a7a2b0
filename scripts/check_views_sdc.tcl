# ============================================================================
# check_views_sdc.tcl    Standalone SDC on the hand-off netlist and SPEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set grade    $::env(VIEWS_GRADE)
set mode     $::env(VIEWS_MODE)
set sdc      $::env(VIEWS_SDC)
set netlist  $::env(VIEWS_NETLIST)
set spef     $::env(VIEWS_SPEF)
set timing   $::env(SIGNOFF_TIMING)/$mode/SS/sta.tsv
set work     $::env(VIEWS_WORK)
set check    "sdc $grade $mode"
source [file join [file dirname [info script]] check_views_common.tcl]

# The port delays are sign-off's budgets with the SS clock arrival written
# as a number, so at SS every port's slack must be sign-off's.
set tolerance 1.0

foreach file [list $sdc $netlist $spef $timing] {
  if {![file isfile $file]} {
    fault "no file $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# One file
# ----------------------------------------------------------------------------

set channel [open $sdc]
set text [read $channel]
close $channel
set borrowed [regexp -all -line -inline {^\s*(source|read_sdc|include)\s.*|.*(at_mean_arrival|-reference_pin).*} $text]
if {[llength $borrowed]} {
  fault "reads other files or the sign-off helper: [string trim [lindex $borrowed 0]]"
} else {
  pass "stands alone: no source, helper or reference pin"
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints at SS
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# OpenSTA passes no clock through an ICG whose scan enable is held at 1, and
# would leave every gated register untimed in shift. The copies of the
# sequential libraries drop the condition on the gate's clock arcs.
set lib_dir $platform/lib/NLDM
file mkdir $work
foreach vt {RVT LVT SLVT} {
  set name asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  set channel [open $lib_dir/$name]
  set library [read $channel]
  close $channel
  regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $library {\1} library
  set channel [open $work/$name w]
  puts -nonewline $channel $library
  close $channel
  read_liberty $work/$name
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Fill and tap cells have no timing view in the kit, which the link reports
# once for each of them. Any other message fails the check.
utl::teeStringBegin
read_verilog $netlist
link_design otdr
read_spef $spef
read_sdc $sdc
set messages [utl::teeStringEnd]
set warnings [lmap line [split $messages \n] {
  if {![regexp {^\[(WARNING|ERROR)} $line]} continue
  if {[regexp {ORD-2011\] LEF master (FILLER|TAPCELL)\S* has no liberty cell} $line]} continue
  set line
}]
if {[llength $warnings]} {
  fault "[llength $warnings] warnings while reading, such as [lindex $warnings 0]"
} else {
  pass "netlist, SPEF and SDC read without a warning"
}

# ----------------------------------------------------------------------------
# Unconstrained ports and endpoints
# ----------------------------------------------------------------------------

proc worst_end {side args} {
  set worst ""
  if {[catch {find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 {*}$args} ends]} {
    return ""
  }
  foreach end $ends {
    if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  return $worst
}

# check_setup also lists the reset inputs and their first flops, which a
# set_max_delay bounds: a listed port or endpoint counts as constrained where
# a timed path reaches it.
# The spare flops' clock pins are tied low until a metal change uses them,
# so they may be the only unclocked register pins.
with_output_to_variable report {check_setup -verbose}
set bounded 0
set unclocked 0
set open {}
set spares_unclocked 0
set others_unclocked {}
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    set bounded [regexp {missing set_(input|output)_delay|unconstrained endpoints} $heading]
    set unclocked [regexp {unclocked register/latch pins} $heading]
    if {!$bounded && !$unclocked} {
      fault "check_setup: $heading"
    }
  } elseif {$unclocked && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[string match "$::env(SPARE_PREFIX)*/CLK" $name] && [llength $pin]
        && [string match "$::env(SPARE_PREFIX)*" [get_full_name [get_nets -of_objects $pin]]]} {
      incr spares_unclocked
    } else {
      lappend others_unclocked $name
    }
  } elseif {$bounded && [regexp {^\s+(\S+)$} $line -> name]} {
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[llength [get_ports -quiet $pattern]]} {
      set object [get_ports $pattern]
      set where [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
      set end [worst_end max $where $object]
    } else {
      set end [worst_end max -to [get_pins $pattern]]
    }
    if {$end eq ""} {
      lappend open $name
    }
  }
}

if {[llength $others_unclocked]} {
  fault "check_setup: [llength $others_unclocked] unclocked register pins, such as [lindex $others_unclocked 0]"
} else {
  pass "check_setup: the only unclocked register pins are the $spares_unclocked tied clock pins of spare flops"
}

# A virtual clock has no source port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held 0
set ports 0
array set flat {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    incr held
    continue
  }
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set end [worst_end $side $where $port]
    if {$end ne ""} {
      set flat($side,$name) [sta::time_sta_ui [$end slack]]
    } elseif {$side eq "max"} {
      lappend open $name
    }
  }
  incr ports
}
if {[llength $open]} {
  fault "[llength $open] ports or endpoints unconstrained, such as [lindex $open 0]"
} else {
  pass "$ports ports timed, $held held by case analysis, [llength $clock_ports] clocks; no endpoint unconstrained"
}

# ----------------------------------------------------------------------------
# Port slack against sign-off at SS
# ----------------------------------------------------------------------------

array set signoff [signoff_port_slack $timing]

set apart {}
set compared 0
foreach key [array names signoff] {
  if {![info exists flat($key)]} {
    lappend apart "$key not timed"
  } elseif {abs($flat($key) - $signoff($key)) > $tolerance} {
    lappend apart [format "%s %+.1f ps, sign-off %+.1f ps" $key $flat($key) $signoff($key)]
  }
  incr compared
}
if {!$compared} {
  fault "no port slack in $timing"
} elseif {[llength $apart]} {
  fault "[llength $apart] port checks differ from sign-off at SS, such as [lindex $apart 0]"
} else {
  pass [format "%d port checks within %.1f ps of sign-off at SS; worst setup %+.1f ps, hold %+.1f ps" \
    $compared $tolerance [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# scan_en is held in both modes, so sign-off never times it. Released here,
# its paths give the figure that the shift view's scan_en arcs stand for.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach side {max min} {
    set end [worst_end $side -from [get_ports scan_en]]
    if {$end eq ""} {
      fault "scan_en released has no $side path"
      continue
    }
    puts [format "  scan_en released, %s slack at SS: %+.1f ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$end slack]]]
  }
}

exit [expr {$faults > 0}]
