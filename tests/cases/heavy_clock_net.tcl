set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db build/flow/6_final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/checks/clock_case/extracted.spef

# the leaf net at the clock pin of the mask reader's slot counter, whose loads are registers
set block [ord::get_db_block]
set heavy ""
foreach inst [$block getInsts] {
  if {[string match {u_mask_reader.slot\[0\]*} [string map {\\ ""} [$inst getName]]]} {
    set heavy [[$inst findITerm CLK] getNet]
  }
}
if {$heavy eq "" || $heavy eq "NULL"} { error "no clock net at the mask reader's slot counter" }
set heavy [string map {\\ ""} [$heavy getName]]

# ground capacitance of that net twenty times over, coupling left as extracted
set factor 20
set in [open build/checks/clock_case/extracted.spef]
set out [open build/checks/clock_case/heavy.spef w]
set index $heavy
set inside 0
set section ""
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [string map {\\ ""} $name] eq $heavy} {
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
puts "$heavy twenty times as heavy: $scaled capacitances scaled"
