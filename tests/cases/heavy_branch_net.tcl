read_db build/flow/6_final.odb

# the net between the last two repeaters of the mask store's branch, whose
# only load is the last repeater's input
set block [ord::get_db_block]
set macro [$block findInst u_mask_reader.u_store.u_macro]
if {$macro eq "NULL"} { error "no mask store macro" }
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}
set repeater [driver [[$macro findITerm A_CLK] getNet]]
set heavy [[$repeater findITerm A] getNet]
set loads [lmap iterm [$heavy getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[driver $heavy] getMaster] getName]]} {
  error "[$heavy getName] is not a branch net between two repeaters"
}
set heavy [$heavy getName]
set load [$repeater getName]/A

# ground capacitance of that net 30 times over, on the extraction that
# heavy_clock_net.tcl writes
set factor 30
set in [open build/checks/clock_case/extracted.spef]
set out [open build/checks/clock_case/heavy_branch.spef w]
set index $heavy
set inside 0
set section ""
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && $name eq $heavy} {
    set index $id
  } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> id total]} {
    set inside [expr {$id eq $index}]
    set section ""
    if {$inside} { set line [format "*D_NET %s %.6g" $id [expr {$total * $factor}]] }
  } elseif {$inside && [string match {\*[A-Z]*} $line]} {
    set section $line
    if {$line eq "*END"} { set inside 0 }
  } elseif {$inside && $section eq "*CAP" && [llength $line] == 3} {
    lassign $line number node value
    set line [format "%s %s %.6g" $number $node [expr {$value * $factor}]]
    incr scaled
  }
  puts $out $line
}
close $in
close $out
if {!$scaled} { error "no capacitance of $heavy in the extracted wires" }
puts "$heavy $factor times as heavy at $load: $scaled capacitances scaled"
