read_db build/flow/6_final.odb

# the net between the last two repeaters of a memory's clock branch, whose only
# load is the last repeater's input: the mask store's branch where it has two
# repeaters in a row, else the first such branch of the memories by name
set block [ord::get_db_block]
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}
set memories {}
foreach inst [$block getInsts] {
  if {[$inst findITerm A_CLK] ne "NULL"} { lappend memories [list [string map {\\ ""} [$inst getName]] $inst] }
}
set memories [lsort -index 0 $memories]
set first [lsearch -index 0 -exact $memories u_mask_reader.u_store.u_macro]
if {$first < 0} { error "no mask store macro" }
set heavy ""
foreach entry [linsert [lreplace $memories $first $first] 0 [lindex $memories $first]] {
  set repeater [driver [[[lindex $entry 1] findITerm A_CLK] getNet]]
  set net [[$repeater findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[driver $net] getMaster] getName]]} {
    set heavy [$net getName]
    set load [$repeater getName]/A
    break
  }
}
if {$heavy eq ""} { error "no memory clock branch has two repeaters in a row" }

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
