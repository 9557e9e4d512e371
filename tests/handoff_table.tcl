package require json

set signoff [lindex $argv 0]
set runs [lindex $argv 1]
set report [open $signoff/report.json]
set figures [dict get [json::json2dict [read $report]] figures]
close $report
# the allowed difference is 2% of the core period
set limit [expr {0.02 * [dict get $figures period_ns]}]

puts [format "%-6s %-16s %-6s %9s %9s %9s %9s %10s" mode corner check "WNS" "sign-off" "TNS" "sign-off" difference]
set failures 0
foreach mode {func shift} {
  foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set log $runs/$mode.$corner.log
    if {![file exists $log]} { puts "FAIL no hand-off timing at $log"; incr failures; continue }
    set file [open $log]
    set text [read $file]
    close $file

    # sign-off total negative slack: the sum over its endpoints
    set tsv $signoff/timing/$mode/$corner/sta.tsv
    if {![file exists $tsv]} { puts "FAIL no sign-off timing at $tsv"; incr failures; continue }
    set total {max 0.0 min 0.0}
    set file [open $tsv]
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      lassign $fields kind side - - slack
      if {$kind eq "slack" && $slack < 0} { dict set total $side [expr {[dict get $total $side] + $slack}] }
    }
    close $file

    foreach {side check} {max setup min hold} {
      if {![regexp -line "^$check wns (\\S+) tns (\\S+)$" $text -> wns tns]} {
        puts "FAIL no $check figures in $log"
        incr failures
        continue
      }
      set key ${check}_slack_${mode}_${corner}_ns
      if {![dict exists $figures $key]} { puts "FAIL sign-off gives no $key"; incr failures; continue }
      set signoff_wns [dict get $figures $key]
      set signoff_tns [dict get $total $side]
      set difference [expr {max(abs($wns - $signoff_wns), abs($tns - $signoff_tns))}]
      puts [format "%-6s %-16s %-6s %9.4f %9.4f %9.4f %9.4f %10.4f%s" $mode $corner $check $wns $signoff_wns $tns $signoff_tns \
        $difference [expr {$difference > $limit ? "  FAIL" : ""}]]
      if {$difference > $limit} { incr failures }
    }
  }
}
if {$failures} {
  puts "hand-off timing differs from sign-off in $failures places (limit [format %.3f $limit] ns)"
  exit 1
}
puts "hand-off timing agrees with sign-off within [format %.3f $limit] ns"
