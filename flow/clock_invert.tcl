# ----------------------------------------------------------------------------
# clock_invert.tcl
# Tree buffers of a region turned into inverters
# ----------------------------------------------------------------------------

# Only the tree trials (scripts/cts_trial.tcl) use this. Inverters in place
# of the tree buffers gain too little at the latest datapath register for
# the flow to call it.
#
# Every upper tree buffer (clkbuf_*) becomes an inverter. A leaf buffer
# becomes one only where the inverters above it are odd in number, so every
# register and macro sees an even number of inversions. Split, macro and pad
# buffers are left as they are. Called again on a turned tree, it swaps
# nothing and checks the polarity of every sink.

# Tree cell by name
proc clock_tree_cell {inst} {
  return [regexp {^(clkbuf_|clock_split|clkload)} [$inst getName]]
}

# Inverting cell by master
proc clock_inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Inverter tree below a net
proc invert_clock_tree {net_name cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 965 "No cell $cell for the inverter tree."
  }
  set swapped 0
  set stack [list [list [$block findNet $net_name] 0]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set out  [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        # Register, macro, gate or dummy load
        if {$parity % 2 && ![string match clkload* [$inst getName]]} {
          utl::error FLW 966 "[$inst getName]/[[$iterm getMTerm] getName] would see an inverted clock."
        }
        continue
      }
      set next [$out getNet]
      if {[string match clkbuf_* [$inst getName]] && ![clock_inverting $inst]} {
        set upper 1
        foreach load [$next getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            if {![clock_tree_cell [$load getInst]]} {
              set upper 0
            }
          }
        }
        if {$upper || $parity % 2} {
          $inst swapMaster $master
          incr swapped
        }
      }
      lappend stack [list $next [expr {$parity + [clock_inverting $inst]}]]
    }
  }
  utl::info FLW 967 "$net_name: $swapped tree buffers turned into $cell."
  return $swapped
}
