source flow/setup.tcl
read_db $::env(LEAVES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kinds of cell and pin, from the libraries
proc cell_kind {master} {
  if {![info exists ::cell_kinds($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      set ::cell_kinds($master) other
    } elseif {[get_property $cell is_clock_gate]} {
      set ::cell_kinds($master) gate
    } elseif {[get_property $cell is_buffer]} {
      set ::cell_kinds($master) buffer
    } elseif {[get_property $cell is_inverter]} {
      set ::cell_kinds($master) inverter
    } elseif {[get_property $cell is_sequential]} {
      set ::cell_kinds($master) register
    } else {
      set ::cell_kinds($master) other
    }
  }
  return $::cell_kinds($master)
}
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  expr {$pin ne "" && [cell_kind [$master getName]] eq "register" && [get_property $pin is_register_clock]}
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaves of both trees, walked from the clock ports: a buffer whose loads are
# all register clock pins, with its clock and the nearest gate above it. A
# spare flip-flop on the tree is no load, because its clock is meant to be tied
# low, and a leaf of spares alone is none. A leaf below an odd number of
# inverters gives the other edge and is left out.
set max_loads 8
set leaves {}
set full {}
set inverted 0
foreach clock {clk_core clk_axi} {
  set front [list [list [[$block findBTerm $clock] getNet] "" 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] net gate inversions
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      switch [cell_kind $master] {
        gate {
          lappend front [list [[output_pin $inst] getNet] [$inst getName] $inversions]
        }
        buffer - inverter {
          set output [output_pin $inst]
          set below [$output getNet]
          if {$below eq "NULL"} continue
          set flip [expr {$inversions + ([cell_kind $master] eq "inverter")}]
          lappend front [list $below $gate $flip]
          set loads 0
          set only_registers 1
          set pins [list [centre $output]]
          foreach load [$below getITerms] {
            if {![$load isInputSignal]} continue
            if {![is_register_clock $load]} {
              set only_registers 0
              break
            }
            if {[string match spare_* [[$load getInst] getName]]} continue
            incr loads
            lappend pins [centre $load]
          }
          if {!$only_registers || $loads == 0} continue
          set kind [expr {$gate eq "" ? $clock : "gated"}]
          if {$flip % 2} {
            incr inverted
          } elseif {$loads >= $max_loads} {
            dict incr full $kind
          } else {
            lappend leaves [list [$inst getName] $kind $gate $loads $pins]
          }
        }
      }
    }
  }
}

# spare flip-flops by group, and the place of their clock pins
set groups {}
set drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.+)_flop_[0-9]+$} [$inst getName] -> group]} continue
  set clock [$inst findITerm CLK]
  dict lappend groups $group [centre $clock]
  set driver none
  set net [$clock getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set driver [expr {[string match *tie* [$master getName]] ? "tie" : [cell_kind [$master getName]]}]
    }
  }
  dict incr drivers $driver
}

# nearest leaf of each kind for each group, measured in x plus y from either
# flip-flop's clock pin to the nearest pin of the leaf's net
set kinds {clk_core clk_axi gated}
set rows {}
dict for {group clock_pins} $groups {
  foreach kind $kinds { set best($kind) [list Inf "" "" 0] }
  foreach leaf $leaves {
    lassign $leaf name kind gate loads pins
    foreach pin $pins {
      foreach spare $clock_pins {
        set distance [expr {abs([lindex $pin 0] - [lindex $spare 0]) + abs([lindex $pin 1] - [lindex $spare 1])}]
        if {$distance < [lindex $best($kind) 0]} { set best($kind) [list $distance $name $gate $loads] }
      }
    }
  }
  set x [expr {([lindex $clock_pins 0 0] + [lindex $clock_pins end 0]) / 2.0 / $dbu}]
  set y [expr {([lindex $clock_pins 0 1] + [lindex $clock_pins end 1]) / 2.0 / $dbu}]
  set row [list $group [format %.1f $x] [format %.1f $y]]
  foreach kind $kinds {
    lassign $best($kind) distance name gate loads
    if {$kind eq "gated"} { lappend row [string map {\\ {}} $gate] }
    lappend row [string map {\\ {}} $name] $loads [expr {$distance eq "Inf" ? "none" : [format %.1f [expr {$distance / double($dbu)}]]}]
  }
  lappend rows $row
}

# the table
set header {group x_um y_um clk_core_leaf clk_core_loads clk_core_um clk_axi_leaf clk_axi_loads clk_axi_um gate gated_leaf gated_loads gated_um}
set out [expr {[info exists ::env(LEAVES_TABLE)] ? [open $::env(LEAVES_TABLE) w] : "stdout"}]
puts $out [join $header \t]
foreach row [lsort -dictionary -index 0 $rows] { puts $out [join $row \t] }
if {$out ne "stdout"} { close $out }

# summary
set counts {}
foreach leaf $leaves { dict incr counts [lindex $leaf 1] }
puts "spare leaves: [dict size $groups] groups, spare flip-flop clocks driven by [join [lmap {kind count} $drivers { format "%s %d" $kind $count }] {, }]"
foreach kind $kinds {
  set free [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set taken [expr {[dict exists $full $kind] ? [dict get $full $kind] : 0}]
  puts "spare leaves: $kind leaves $free under $max_loads loads, $taken at $max_loads or more"
}
if {$inverted} { puts "spare leaves: $inverted leaves below an inverter left out" }
foreach {kind column} {clk_core 5 clk_axi 8 gated 12} {
  set measured [lsearch -all -inline -not -index $column $rows none]
  if {![llength $measured]} {
    puts "spare leaves: no $kind leaf"
    continue
  }
  set sorted [lsort -real -index $column $measured]
  set farthest [lindex $sorted end]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] $column]
  set name [lindex $farthest [expr {$column - 2}]]
  if {$kind eq "gated"} { append name " below [lindex $farthest 9]" }
  puts [format "spare leaves: %s median %.1f um, farthest %s at %.1f um from %s" $kind $median [lindex $farthest 0] [lindex $farthest $column] $name]
}
