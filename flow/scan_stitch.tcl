# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched in placement order
# ----------------------------------------------------------------------------

set db           [ord::get_db]
set block        [ord::get_db_block]
set chain_count  8

# Columns of 1.5 um give the shortest chains, with 1 um and 4 um about 10%
# and 23% longer.
set column_width [ord::microns_to_dbu 1.5]

# Net source through buffers and gates
proc scan_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return open
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell [$inst getName]]
    }
    if {$net eq "NULL"} {
      return open
    }
  }
}

# Cell centre
proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders insts east along their upper half and back west along their lower
# half, each half in columns walked up and down in turn, so that both chain
# ends lie at the west.
proc scan_out_and_back {insts column_width} {
  set by_y   [lsort -integer -index 2 [lmap inst $insts {list $inst {*}[scan_location $inst]}]]
  set middle [expr {[llength $by_y] / 2}]
  set order  {}
  foreach half [list [lrange $by_y $middle end] [lrange $by_y 0 [expr {$middle - 1}]]] direction {east west} {
    set columns [dict create]
    foreach item $half {
      dict lappend columns [expr {[lindex $item 1] / $column_width}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
      set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      lappend order {*}[lmap item $column {lindex $item 0}]
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# Chain of insts behind a net
proc scan_link {block chain net insts} {
  set wire     0
  set previous ""
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
      [$inst findITerm QN] connect $net
    }
    if {$previous ne ""} {
      lassign [scan_location $previous] x0 y0
      lassign [scan_location $inst] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  return [list $net $wire]
}

# ============================================================================
# Registers by clock
# ============================================================================

set flops         [dict create bclk {} hclk {}]
set root_of       [dict create]
set synchronizers {}
set plain_flops   {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[regexp {^(DFF[HL]Q|SDFL)} $master]} {
    lappend plain_flops "$name ($master)"
    continue
  }
  if {![regexp {^SDFH} $master]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 940 "$name already has its scan input connected."
  }
  foreach pin {SE CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {![dict exists $root_of $net]} {
      dict set root_of $net [scan_root $net]
    }
    set root($pin) [dict get $root_of $net]
  }
  if {$root(SE) ne {port scan_en}} {
    utl::error FLW 941 "$name has SE driven by other than scan_en."
  }

  # Synchronizer stages kept out
  if {[regexp {(^|\.)u_sync_[a-z_]+\.(stage|q)\$} $name]} {
    lappend synchronizers $inst
    continue
  }

  if {![regexp {^cell u_clock_mux_(bclk|hclk)\.} $root(CLK) -> clock]} {
    utl::error FLW 942 "The clock of $name does not come from a clock mux."
  }
  dict lappend flops $clock $inst
}

# Only synchronizers without scan
if {[llength $plain_flops]} {
  utl::error FLW 943 "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]."
}
if {[llength $synchronizers] == 0 || [llength $synchronizers] % 2} {
  utl::error FLW 944 "[llength $synchronizers] synchronizer flops found, expected pairs."
}

# ============================================================================
# Synchronizers
# ============================================================================

# Their scan input repeats D, so they sample the same signal in every mode
# and no chain passes through a first stage.
foreach inst $synchronizers {
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
}

# ============================================================================
# Chain lengths and bands
# ============================================================================

set hclk_flops [dict get $flops hclk]
set bclk_flops [lsort -integer -index 1 [lmap inst [dict get $flops bclk] {list $inst [lindex [scan_location $inst] 1]}]]
set total      [expr {[llength $hclk_flops] + [llength $bclk_flops]}]
set lengths    {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Band of the hclk registers
set hclk_heights [lsort -integer [lmap inst $hclk_flops {lindex [scan_location $inst] 1}]]
set hclk_height  [lindex $hclk_heights [expr {[llength $hclk_heights] / 2}]]
set all_heights  [lsort -integer [concat $hclk_heights [lmap item $bclk_flops {lindex $item 1}]]]
set hclk_band    0
set first        0
foreach length $lengths {
  if {$first > 0 && [lindex $all_heights $first] <= $hclk_height} {
    incr hclk_band
  }
  incr first $length
}

# Bands of bclk registers by height
set bands {}
set first 0
for {set band 0} {$band < $chain_count} {incr band} {
  set count [lindex $lengths $band]
  if {$band == $hclk_band} {
    incr count -[llength $hclk_flops]
  }
  if {$count <= 0} {
    utl::error FLW 949 "The hclk registers alone fill chain $band."
  }
  lappend bands [lmap item [lrange $bclk_flops $first [expr {$first + $count - 1}]] {lindex $item 0}]
  incr first $count
}

# Ports from south to north
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set y     $chain
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set y [[$bterm getBBox] yMin]
  }
  lappend ports [list $chain $y]
}
set ports [lmap item [lsort -integer -index 1 $ports] {lindex $item 0}]

# ============================================================================
# Stitching
# ============================================================================

# Latch and buffer cells
set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $ports $band]
  set order [scan_out_and_back [lindex $bands $band] $column_width]
  set wire  0
  set hclk_count 0
  set segment {}
  if {$band == $hclk_band} {
    set segment [scan_out_and_back $hclk_flops $column_width]
  }

  # Chain head
  # buffer_ports found scan_in without a load, so a buffer beside the first
  # register takes the port. It also gives the port its hold margin.
  set head [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$head findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$head findITerm Y] connect $net
  lassign [scan_location [lindex [concat $segment $order] 0]] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED

  # hclk segment and lockup latch
  # The latch is open while the hclk tree is low, so the first bclk register
  # takes the last hclk bit half a shift cycle late, whatever the skew
  # between the two trees.
  if {[llength $segment]} {
    set hclk_count [llength $segment]
    lassign [scan_link $block $chain $net $segment] net wire
    set last  [lindex $segment end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $net
    lassign [scan_location $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    utl::info FLW 945 "Chain $chain: lockup latch [$latch getName] after [$last getName]."
  }

  lassign [scan_link $block $chain $net $order] net band_wire
  incr wire $band_wire

  # Chain end, tie replaced
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set cell [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$cell getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
      utl::error FLW 948 "scan_out\[$chain\] is driven by other than a tie."
    }
    set input [$cell findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [scan_location [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 946 [format "Chain %d: %4d registers (%3d hclk), %6.0f um between registers." \
    $chain [expr {$hclk_count + [llength $order]}] $hclk_count [ord::dbu_to_microns $wire]]
}

global_connect
utl::info FLW 947 "Scan: $total registers in $chain_count chains, [llength $synchronizers] synchronizer registers left out."
