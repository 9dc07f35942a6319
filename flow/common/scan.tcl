# Scan flops and placement-ordered chains, written on odb

set scan_flop sg13g2_sdfrbpq_1
set plain_flop sg13g2_dfrbpq_1
set lockup_latch sg13g2_dllrq_1

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every flop becomes its scan twin, with SCE on scan_en and SCD open until
# the chains are stitched. Flops of the unscanned clocks (the TAP) stay.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::scan_flop]
  set unscanned [dict create]
  foreach clock $::unscanned_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set unscanned [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::plain_flop} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $unscanned $name]} {
      continue
    }
    set nets [dict create]
    foreach pin {CLK D RESET_B Q} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to $::scan_flop, [dict size $unscanned] left unscanned"
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc excluded_at_end {inst} {
  foreach pattern $::chain_end_excluded {
    if {[regexp $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

# The order is serpentine over bands of the core, starting at the scan
# ports, with the flops of one clock net kept together so that lockup
# latches are few.
proc scan_order {flops} {
  lassign [center [[lindex [[[ord::get_db_block] findBTerm scan_in\[0\]] getBPins] 0] getBBox]] port_x port_y
  set core [[ord::get_db_block] getCoreArea]
  set from_east [expr {$port_x > ([$core xMin] + [$core xMax]) / 2}]
  set band [ord::microns_to_dbu $::scan_band]
  set keyed {}
  foreach flop $flops {
    lassign [center [$flop getBBox]] x y
    set row [expr {abs($y - $port_y) / $band}]
    set along [expr {($row % 2) == $from_east ? $x : -$x}]
    lappend keyed [list $flop $row $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  set position 0
  set members [dict create]
  set total [dict create]
  foreach item $keyed {
    set flop [lindex $item 0]
    set net [[clock_net $flop] getName]
    dict lappend members $net $flop
    dict incr total $net $position
    incr position
  }
  set groups {}
  dict for {net list} $members {
    lappend groups [list $net [expr {double([dict get $total $net]) / [llength $list]}]]
  }
  set order {}
  foreach group [lsort -real -index 1 $groups] {
    lappend order {*}[dict get $members [lindex $group 0]]
  }
  return $order
}

# Each chain takes every chain_count-th flop of the order, out on the even
# ones and back on the odd ones, so that all chains start and end next to
# the scan ports and have lengths within one flop.
proc chain_elements {order chain} {
  set members {}
  for {set i $chain} {$i < [llength $order]} {incr i $::chain_count} {
    lappend members [lindex $order $i]
  }
  set out {}
  set back {}
  foreach {even odd} $members {
    lappend out $even
    if {$odd ne ""} {
      set back [linsert $back 0 $odd]
    }
  }
  return [concat $out $back]
}

# Moves an element that may not end a chain away from its ends
proc fix_chain_ends {chain} {
  set last [expr {[llength $chain] - 1}]
  foreach end [list 0 $last] step {1 -1} {
    if {![excluded_at_end [lindex $chain $end]]} {
      continue
    }
    for {set i [expr {$end + $step}]} {$i >= 0 && $i <= $last} {incr i $step} {
      if {![excluded_at_end [lindex $chain $i]]} {
        set held [lindex $chain $end]
        lset chain $end [lindex $chain $i]
        lset chain $i $held
        break
      }
    }
  }
  return $chain
}

# A synchronizer flop that a lockup latch would follow trades places with
# the flop before it when that one shares its clock. The latch would add a
# load to a first stage's output, which the crossing check fails.
proc fix_synchronizer_neighbours {chain} {
  for {set i 1} {$i < [llength $chain] - 1} {incr i} {
    set flop [lindex $chain $i]
    set before [lindex $chain [expr {$i - 1}]]
    if {![regexp {sync\.stage} [plain_name $flop]] || [regexp {sync\.stage} [plain_name $before]]} {
      continue
    }
    if {[clock_net $flop] ne [clock_net [lindex $chain [expr {$i + 1}]]]
        && [clock_net $flop] eq [clock_net $before]} {
      lset chain [expr {$i - 1}] $flop
      lset chain $i $before
    }
  }
  return $chain
}

proc place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A negative-level latch on the launching flop's clock holds the shifted bit
# for half a cycle where the next element hangs on another clock net.
proc insert_lockup {from to_net} {
  set block [ord::get_db_block]
  set index [incr ::lockup_count]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] scan_lockup_$index]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$index]
  set high [odb::dbNet_create $block scan_lockup_high_$index]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [[$from findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [clock_net $from]
  [$latch findITerm Q] connect $to_net
  place_beside $latch $from
  place_beside $tie $from
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set ::lockup_count 0
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  set order [scan_order $flops]
  set report [open $::results/scan_chains.txt w]

  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set elements [fix_synchronizer_neighbours [fix_chain_ends [chain_elements $order $chain]]]
    set lockups_before $::lockup_count

    set previous ""
    set shift_net [port_net scan_in\[$chain\]]
    foreach flop $elements {
      if {$previous ne "" && [clock_net $previous] ne [clock_net $flop]} {
        set shift_net [odb::dbNet_create $block scan_lockup_q_[expr {$::lockup_count + 1}]]
        insert_lockup $previous $shift_net
      }
      [$flop findITerm SCD] connect $shift_net
      set shift_net [[$flop findITerm Q] getNet]
      set previous $flop
    }

    # The RTL ties scan_out low; the port moves to the last Q net.
    set out [$block findBTerm scan_out\[$chain\]]
    set tied [$out getNet]
    $out disconnect
    $out connect $shift_net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }

    set lockups [expr {$::lockup_count - $lockups_before}]
    puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $elements] flops, $lockups lockup latches"
    set position 0
    foreach flop $elements {
      puts $report "  $chain $position [plain_name $flop]"
      incr position
    }
  }
  close $report
  puts "scan: [llength $order] flops in $::chain_count chains, $::lockup_count lockup latches"
}
