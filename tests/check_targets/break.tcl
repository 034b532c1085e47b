# One fault in a copy of the placed partition or of the ECO's final top

read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(FAULT)

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Chains through the SDFH flops in name order, from scan_in[k] to scan_out[k]
proc stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  set length [expr {([llength $flops] + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $net
  }
}

# The ECO's used spare flop, its chain successor and its group's tie-low net
proc used_spare_flop {} {
  set block [ord::get_db_block]
  set file [open $::env(ECO_PATCH)]
  set text [read $file]
  close $file
  if {![regexp -line {^use (spare_g(\d+)_flop)$} $text -> name group]} {
    error "the patch uses no spare flop"
  }
  set flop [$block findInst $name]
  set successor NULL
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor [$iterm getInst]
    }
  }
  set tie [$block findNet spare_g${group}_lo]
  if {$successor eq "NULL" || $tie eq "NULL"} {
    error "$name has no chain successor or no tie-low net"
  }
  return [list $flop $successor $tie]
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

switch $fault {
  pin_on_west_edge {
    # eg_tvalid leaves the east edge for the south end of the west edge
    set bpin [lindex [[$block findBTerm eg_tvalid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set height [$box getDY]
    set width [$box getDX]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 0 1000 $width [expr {1000 + $height}]
  }
  bank_rotated {
    set bank [$block findInst u_buffer/u_bank1/u_macro]
    $bank setPlacementStatus PLACED
    $bank setOrient R180
    $bank setPlacementStatus LOCKED
  }
  banks_swapped {
    # Bank 1 and bank 2 trade places, keeping their orientations
    set first [$block findInst u_buffer/u_bank1/u_macro]
    set second [$block findInst u_buffer/u_bank2/u_macro]
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    foreach bank [list $first $second] {
      $bank setPlacementStatus PLACED
    }
    $first setLocation $second_x $second_y
    $second setLocation $first_x $first_y
    foreach bank [list $first $second] {
      $bank setPlacementStatus LOCKED
    }
  }
  core_shrunk {
    # 25 um off the east side of the core raises utilization past 60%
    set core [$block getCoreArea]
    set smaller [odb::Rect]
    $smaller init [$core xMin] [$core yMin] [expr {[$core xMax] - 25000}] [$core yMax]
    $block setCoreArea $smaller
  }
  cell_in_halo {
    set bank [[$block findInst u_buffer/u_bank0/u_macro] getBBox]
    set cell [lindex [standard_cells] 0]
    $cell setLocation [expr {[$bank xMax] + 108}] [expr {[$bank yMin] + 10260}]
  }
  padding_crowded {
    # The right neighbour of a padded cell is moved against it
    set listed {}
    set list_file [open $::env(PADDING_MASTERS_FILE)]
    foreach line [split [read $list_file] "\n"] {
      if {$line ne "" && [string index $line 0] ne "#"} {
        dict set listed [lindex $line 0] 1
      }
    }
    close $list_file
    set rows {}
    foreach inst [standard_cells] {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set moved 0
    dict for {y cells} $rows {
      set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells]
      foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        if {[dict exists $listed [[$left getMaster] getName]]} {
          $right setLocation [[$left getBBox] xMax] $y
          set moved 1
          break
        }
      }
      if {$moved} break
    }
    if {!$moved} {
      error "no padded cell with a right neighbour"
    }
  }
  non_scan_flop {
    set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] selftest_flop]
    $flop setLocation 540 540
    $flop setPlacementStatus PLACED
  }
  spare_flop_enabled {
    # A spare flop's SE moves from its tie cell to scan_en
    set enable [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
      if {[string match spare_g*_flop [$inst getName]]} {
        set pin [$inst findITerm SE]
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
        $pin connect $enable
        break
      }
    }
  }
  empty_design {
    foreach net [$block getNets] {
      $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  chains_stitched {
    stitch 4
  }
  chain_missing {
    stitch 3
  }
  chain_cut {
    # The first flop of chain 0 takes its own QN on SI, as before stitching
    set net [[$block findBTerm "scan_in\[0\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        $iterm disconnect
        $iterm connect [[$flop findITerm QN] getNet]
        break
      }
    }
  }
  eco_spare_on_hclk {
    lassign [used_spare_flop] flop successor tie
    move_pin $flop CLK [[$block findBTerm hclk] getNet]
  }
  eco_spare_other_leaf {
    # Another leaf of the clk tree's register branch
    lassign [used_spare_flop] flop successor tie
    set own [[$flop findITerm CLK] getNet]
    set other NULL
    foreach net [$block getNets] {
      if {[string match clknet_leaf_*_clk_tree*_regs [$net getName]] && $net ne $own} {
        set other $net
        break
      }
    }
    if {$other eq "NULL"} {
      error "no other clk leaf"
    }
    move_pin $flop CLK $other
  }
  eco_flop_bypassed {
    # The spare's predecessor leaves the chain, which closes over it
    lassign [used_spare_flop] flop successor tie
    set predecessor [[[[$flop findITerm SI] getNet] getFirstOutput] getInst]
    move_pin $flop SI [[$predecessor findITerm SI] getNet]
    move_pin $predecessor SI [[$predecessor findITerm QN] getNet]
  }
  eco_spare_untied {
    # An unused spare flop's D moves from its tie cell to scan_en
    set used [lindex [used_spare_flop] 0]
    foreach inst [$block getInsts] {
      if {[string match spare_g*_flop [$inst getName]] && $inst ne $used} {
        move_pin $inst D [[$block findBTerm scan_en] getNet]
        break
      }
    }
  }
  eco_spare_d_tied {
    lassign [used_spare_flop] flop successor tie
    move_pin $flop D $tie
  }
  eco_chain_cut {
    # The spare's successor takes its own QN on SI
    lassign [used_spare_flop] flop successor tie
    move_pin $successor SI [[$successor findITerm QN] getNet]
  }
  eco_spare_unlinked_enabled {
    # The chain closes over the spare, whose SE stays on the scan enable
    lassign [used_spare_flop] flop successor tie
    move_pin $successor SI [[$flop findITerm SI] getNet]
    move_pin $flop SI $tie
  }
  eco_spare_unlinked_tied {
    lassign [used_spare_flop] flop successor tie
    move_pin $successor SI [[$flop findITerm SI] getNet]
    move_pin $flop SI $tie
    move_pin $flop SE $tie
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(BROKEN_DB)
