# ============================================================================
# check_views_footprint.tcl    Abstract's size and pins against a release
# ============================================================================

# tclsh check_views_footprint.tcl write LEF SOURCE           prints the footprint
# tclsh check_views_footprint.tcl check LEF BASE ?CHANGES?    compares it with BASE
# tclsh check_views_footprint.tcl changes LEF BASE CAUSE      prints the lines that differ

lassign $argv action lef base changes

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

# Lines of a footprint file, comments left out
proc footprint_file {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set lines {}
  while {[gets $channel line] >= 0} {
    if {![string match #* $line] && $line ne ""} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

switch -- $action {
  write {
    puts "# Footprint of the abstract LEF of $base: size and pin shapes,"
    puts "# written by scripts/check_views_footprint.tcl. Do not edit."
    puts [join [footprint $lef] \n]
  }
  check {
    set new [footprint $lef]
    set old [footprint_file $base]

    # A listed change is a pin shape added (+) or taken away (-) since the
    # base, for a cause that the file names. The base with those changes must
    # then equal the abstract exactly.
    set listed 0
    if {$changes ne ""} {
      foreach line [footprint_file $changes] {
        set shape [string range $line 2 end]
        switch -- [string range $line 0 1] {
          "+ " {
            lappend old $shape
          }
          "- " {
            set at [lsearch -exact $old $shape]
            if {$at < 1} {
              fail "listed removal not in [file tail $base]: $shape"
            }
            set old [lreplace $old $at $at]
          }
          default {
            fail "unreadable line in [file tail $changes]: $line"
          }
        }
        incr listed
      }
      set old [linsert [lsort [lrange $old 1 end]] 0 [lindex $old 0]]
    }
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
    set with [expr {$listed ? " with the $listed listed changes of [file tail $changes]" : ""}]
    puts "PASS footprint: [lindex $new 0], [llength $pins_new] pins and [expr {[llength $new] - 1}] pin shapes equal [file tail $base]$with"
  }
  changes {
    set new [footprint $lef]
    set old [footprint_file $base]
    if {[lindex $old 0] ne [lindex $new 0]} {
      fail "[lindex $new 0], base [lindex $old 0]: a size is no listed change"
    }
    puts "# Pin shapes of the abstract LEF that differ from [file tail $base],"
    puts "# written by scripts/check_views_footprint.tcl. Do not edit."
    puts "# Cause: $changes"
    foreach line [lrange $old 1 end] {
      if {[lsearch -exact $new $line] < 0} {
        puts "- $line"
      }
    }
    foreach line [lrange $new 1 end] {
      if {[lsearch -exact $old $line] < 0} {
        puts "+ $line"
      }
    }
  }
  default {
    fail "unknown action $action"
  }
}
