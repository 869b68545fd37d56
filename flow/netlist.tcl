# Netlist queries on the database

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

# Follow a net back through buffers, inverters and clock gates to a port.
# Returns the port name and the number of inversions, or an empty list.
proc net_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [string map {\\ {}} [$bterm getName]] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set inputs [signal_pins $inst INPUT]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && [llength $inputs] == 1} {
      if {[string match *INV* $master_name]} {
        incr inversions
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the buffers and inverters of a clock tree, through its clock gates
proc clock_tree_cells {net} {
  set cells {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        lappend cells $inst
        lappend pending [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      }
    }
  }
  return $cells
}

# Remove ties and buffers that are left driving nothing
proc remove_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set next NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        return
      }
      set inputs [signal_pins $inst INPUT]
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
