# ============================================================================
# unreset_control.tcl    Deliberate test bug: control register without reset
# ============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

proc plain {name} {
  string map {\\ {}} $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------

# Each net that carries a synchronized reset, with its level while the reset
# input is low: through buffers, inverters and the synchronizer's two flops,
# whose QN is the inverse of the D they store.
set level [dict create]
foreach {port synchronizer} {rst_n u_core_reset ring_rst_n u_ring_reset} {
  set pending [list [[$block findBTerm $port] getNet] 0]
  while {[llength $pending]} {
    set pending [lassign $pending net value]
    if {$net eq "NULL" || [dict exists $level [$net getName]]} {
      continue
    }
    dict set level [$net getName] $value
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[is_buffer $master]} {
        lappend pending [output_net $inst] $value
      } elseif {[string match INV* $master]} {
        lappend pending [output_net $inst] [expr {!$value}]
      } elseif {[string match SDFH* $master] && $pin eq "D" &&
                [string match $synchronizer.* [plain [$inst getName]]]} {
        lappend pending [[$inst findITerm QN] getNet] [expr {!$value}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------------

# FAULT_REGISTER names the register as the RTL does. Synthesis folds its
# synchronous reset into the last gate before D.
set name $::env(FAULT_REGISTER)
set register ""
foreach inst [$block getInsts] {
  if {[string first "$name\$_SDFF" [plain [$inst getName]]] == 0} {
    lappend register $inst
  }
}
if {[llength $register] != 1} {
  error "[llength $register] registers with a reset named $name, 1 expected"
}

set gate [driver [[$register findITerm D] getNet]]
while {$gate ne "NULL"} {
  set master [[[$gate getInst] getMaster] getName]
  if {![is_buffer $master] && ![string match INV* $master]} {
    break
  }
  set gate [driver [[[$gate getInst] findITerm A] getNet]]
}
if {$gate eq "NULL"} {
  error "no gate before the D input of [plain [$register getName]]"
}
set gate [$gate getInst]

# ----------------------------------------------------------------------------
# Reset input tied off
# ----------------------------------------------------------------------------

# The gate's reset input is tied to the level it has once reset is released.
set tied 0
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
      ![dict exists $level [[$iterm getNet] getName]]} {
    continue
  }
  set released [expr {![dict get $level [[$iterm getNet] getName]]}]
  if {$released} {
    set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
    set tie_pin    H
  } else {
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set tie_pin    L
  }
  set tie     [odb::dbInst_create $block $tie_master fault_tie_$tied]
  set tie_net [odb::dbNet_create $block fault_tie_net_$tied]
  [$tie findITerm $tie_pin] connect $tie_net
  $iterm disconnect
  $iterm connect $tie_net
  puts [format "tied %s/%s of %s to %d: %s no longer reset" [plain [$gate getName]] \
    [[$iterm getMTerm] getName] [[$gate getMaster] getName] $released [plain [$register getName]]]
  incr tied
}
if {!$tied} {
  error "no reset input on [plain [$gate getName]] before [plain [$register getName]]"
}

write_verilog $::env(FAULT_NETLIST)
