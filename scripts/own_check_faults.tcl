# Plant one fault (SSF_FAULT: slvt, hold, clock or lead) in a copy of SSF_DB and write it to SSF_FAULT_DB
read_db $::env(SSF_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set fault $::env(SSF_FAULT)

switch $fault {
  slvt {
    # Every LVT and RVT cell with an SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]]} continue
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> base]} continue
      set twin [$db findMaster ${base}_SL]
      if {$twin eq "NULL" || $twin eq ""} continue
      if {[$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "own_check_faults: $swapped cells swapped to SLVT"
    if {$swapped == 0} {
      error "no cell has an SLVT twin"
    }
  }

  hold {
    # Standard-cell area and existing hold buffers, counted as the cell mix check does
    set area 0.0
    set hold_area 0.0
    set buffers {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]]} continue
      set name [$master getName]
      if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
      set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
      set area [expr {$area + $cell_area}]
      if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $cell_area}]
      } elseif {[string match BUF* $name]} {
        lappend buffers $inst
      }
    }

    # Rename ordinary buffers until hold buffers pass 12% of the area
    set renamed 0
    foreach inst $buffers {
      if {$hold_area >= 0.12 * $area} break
      set master [$inst getMaster]
      if {![$inst rename hold_fault_$renamed]} {
        error "cannot rename [$inst getName]"
      }
      set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
      incr renamed
    }

    # Unconnected extra buffers where the design has too few, placed at the core origin
    set added 0
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    set origin [$block getCoreArea]
    set buffer_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    while {$hold_area < 0.12 * $area} {
      set inst [odb::dbInst_create $block $master hold_fault_added_$added]
      $inst setLocation [$origin xMin] [$origin yMin]
      $inst setPlacementStatus PLACED
      set area [expr {$area + $buffer_area}]
      set hold_area [expr {$hold_area + $buffer_area}]
      incr added
    }
    puts [format "own_check_faults: %d buffers renamed, %d added, hold buffers %.1f of %.1f um2" \
      $renamed $added $hold_area $area]
  }

  clock {
    # An ungated core_clk flop: its clock net reaches the clk port through buffers only
    set victim ""
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm CLK] getNet]
      for {set level 0} {$level < 30 && $net ne "NULL"} {incr level} {
        if {[llength [$net getBTerms]] > 0} break
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          set net NULL
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
        set victim $inst
        break
      }
    }
    if {$victim eq ""} {
      error "no ungated core_clk flop found"
    }

    # Ten buffers in front of its clock pin
    set clock_pin [$victim findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    lassign [$victim getLocation] x y
    for {set index 0} {$index < 10} {incr index} {
      set buffer [odb::dbInst_create $block $master clock_fault_buffer_$index]
      $buffer setLocation [expr {$x + $index * [$master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clock_fault_net_$index]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "own_check_faults: ten buffers in front of [$victim getName]/CLK"
  }

  lead {
    # Every macro clock buffer fed from the clk port itself, far ahead of the flops
    set root [$block findNet clk]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match macro_clock_buffer_* [$inst getName]]} continue
      set input [$inst findITerm A]
      $input disconnect
      $input connect $root
      incr moved
    }
    puts "own_check_faults: $moved macro clock buffers fed from clk"
    if {$moved == 0} {
      error "no macro clock buffer found"
    }
  }

  default {
    error "unknown fault $fault"
  }
}

write_db $::env(SSF_FAULT_DB)
