# ----------------------------------------------------------------------------
# clock_invert.tcl
# Tree buffers of a region turned into inverters, polarity kept
# ----------------------------------------------------------------------------

# Used by the tree trials only (scripts/cts_trial.tcl, run 017 record):
# inverters in place of the tree buffers took at most 14.4 ps off the
# latest datapath register, so the flow does not call it. Every tree buffer
# (clkbuf_*) whose loads are all tree cells becomes an inverter; a buffer
# that drives registers becomes an inverter where the inverters above it
# are odd in number, and stays a buffer where they are even, so every
# register and macro below the root net sees an even number of inversions.
# Other cells (split, macro and pad buffers) are left as they are and
# counted as they are. Called on a tree that it has already turned, it
# swaps nothing and checks the polarity of every sink again
# (`make clock-invert-case` shows that check failing on a bad input).

proc clock_tree_cell {inst} {
  return [regexp {^(clkbuf_|clock_split|clkload)} [$inst getName]]
}

proc clock_inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Returns the number of cells swapped. Stops with an error where a clock
# sink would see an odd number of inversions.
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
        # A sink: a register, macro or gate pin, or a dummy load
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
