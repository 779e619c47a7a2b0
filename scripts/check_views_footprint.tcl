# ============================================================================
# check_views_footprint.tcl    Abstract's size and pins against a release
# ============================================================================

# tclsh check_views_footprint.tcl write LEF SOURCE  prints the footprint
# tclsh check_views_footprint.tcl check LEF BASE    compares it with BASE

lassign $argv action lef base

proc fail {text} {
  puts "FAIL footprint: $text"
  exit 1
}

# The footprint is the macro's size and, for each pin, its direction, use,
# layers and shapes, one line a shape, sorted. Obstructions are left out,
# since they cover the whole die on every layer in use.
proc footprint {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set lines {}
  set pin ""
  set layer ""
  set size ""
  while {[gets $channel line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size "SIZE [lindex $words 1] BY [lindex $words 3]"
      }
      PIN {
        set pin [lindex $words 1]
        set direction ""
        set use ""
      }
      DIRECTION {
        set direction [lindex $words 1]
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          lappend lines [format "PIN %s %s %s %s %s" $pin $direction $use $layer \
            [join [lmap value [lrange $words 1 4] {format %.3f $value}]]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      OBS {
        set pin ""
      }
    }
  }
  close $channel
  if {$size eq "" || ![llength $lines]} {
    fail "$file has no SIZE or no pin shape"
  }
  linsert [lsort $lines] 0 $size
}

switch -- $action {
  write {
    puts "# Footprint of the abstract LEF of $base: size and pin shapes,"
    puts "# written by scripts/check_views_footprint.tcl. Do not edit."
    puts [join [footprint $lef] \n]
  }
  check {
    set new [footprint $lef]
    if {[catch {open $base} channel]} {
      fail "cannot read $base"
    }
    set old {}
    while {[gets $channel line] >= 0} {
      if {![string match #* $line] && $line ne ""} {
        lappend old $line
      }
    }
    close $channel
    set pins_old [lsort -unique [lmap line [lrange $old 1 end] {lindex $line 1}]]
    set pins_new [lsort -unique [lmap line [lrange $new 1 end] {lindex $line 1}]]
    set differences 0
    if {[lindex $old 0] ne [lindex $new 0]} {
      puts "FAIL footprint: [lindex $new 0], base [lindex $old 0]"
      incr differences
    }
    foreach line $old {
      if {[lsearch -exact $new $line] < 0 && [incr differences] <= 10} {
        puts "FAIL footprint: base line missing: $line"
      }
    }
    foreach line $new {
      if {[lsearch -exact $old $line] < 0 && [incr differences] <= 20} {
        puts "FAIL footprint: new line: $line"
      }
    }
    if {$differences} {
      puts "footprint: $differences differences from [file tail $base]"
      exit 1
    }
    puts "PASS footprint: [lindex $new 0], [llength $pins_new] pins and [expr {[llength $new] - 1}] pin shapes equal [file tail $base]"
  }
  default {
    fail "unknown action $action"
  }
}
