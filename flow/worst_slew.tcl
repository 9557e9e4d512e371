# worst data transitions of a signed-off layout at one corner, from sign-off's
# database and parasitics; SLEW_OUT is the sign-off output folder, and SLEW_SDC
# the functional constraints of its grade
set out $::env(SLEW_OUT)
set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "slow_1p08V_125C"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_liberty $platform/sg13g2_stdcell_$corner.lib
foreach memory {512x64 256x64} {
  read_liberty $platform/RM_IHPSG13_1P_${memory}_c2_bm_bist_$corner.lib
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# a limit below every slew ranks all pins by their transition
set_max_transition 0.001 [current_design]
report_check_types -max_slew -violators -digits 3 > $out/worst_slew_$corner.rpt
set count 0
set in 0
set fp [open $out/worst_slew_$corner.rpt]
while {[gets $fp line] >= 0 && $count < 12} {
  if {[regexp {^(\S+)\s+0\.001\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin slew slack]} {
    puts [format "slew %.3f ns at %s" $slew $pin]
    incr count
  }
}
close $fp
if {$count == 0} { error "no slew rows read from $out/worst_slew_$corner.rpt" }
