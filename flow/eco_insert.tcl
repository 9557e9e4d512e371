source flow/eco_common.tcl
set scan_flop [$db findMaster sg13g2_sdfrbp_1]

# the net of a register's pin, made where the pin was open
proc register_net {source pin} {
  set inst [find_inst [dict get $::frozen_registers $source]]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block [$inst getName]_[string tolower $pin]]
  }
  return [$iterm getNet]
}

# an input port's net, taken after its port buffer
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# every net of the patch: release 1.3's own where the patch names a register or a port
set nets {}
foreach cell $patch {
  foreach pin_net [lindex $cell 3] {
    lassign $pin_net pin net
    if {[dict exists $nets $net]} continue
    switch [lindex $net 0] {
      register { dict set nets $net [register_net [lindex $net 1] [lindex $net 2]] }
      port { dict set nets $net [port_net [lindex $net 1]] }
      default { dict set nets $net new }
    }
  }
}

# A copied cell whose function and inputs equal a cell of release 1.3 is not added;
# that cell's output serves. Repeated, since a reused output can make the next match.
proc function_of {master} { regsub {_[0-9]+$} $master {} }
proc output_pin {master} {
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
}
set reused {}
set changed 1
while {$changed} {
  set changed 0
  foreach cell $patch {
    lassign $cell name master kind pins
    if {$kind ne "cell" || [dict exists $reused $name]} continue
    set inputs {}
    set output ""
    foreach pin_net $pins {
      lassign $pin_net pin net
      if {$pin eq [output_pin $master]} { set output $net; continue }
      if {[dict get $nets $net] eq "new"} { set inputs {}; break }
      dict set inputs $pin [dict get $nets $net]
    }
    if {![dict size $inputs]} continue
    set first [lindex [dict values $inputs] 0]
    foreach iterm [$first getITerms] {
      set candidate [$iterm getInst]
      if {[function_of [[$candidate getMaster] getName]] ne [function_of $master]} continue
      set same 1
      dict for {pin net} $inputs {
        if {[[$candidate findITerm $pin] getNet] ne $net} { set same 0; break }
      }
      if {!$same} continue
      dict set nets $output [[$candidate findITerm [output_pin $master]] getNet]
      dict set reused $name [$candidate getName]
      set changed 1
      break
    }
  }
}

# new nets and cells; new registers keep their names and become scan flip-flops
set added {}
dict for {net value} $nets {
  if {$value ne "new"} continue
  set name [expr {[string match _* $net] ? "eco_net$net" : [db_name $net]}]
  dict set nets $net [odb::dbNet_create $block $name]
}
foreach cell $patch {
  lassign $cell name master kind pins
  if {[dict exists $reused $name]} continue
  if {[lindex $kind 0] eq "register"} {
    set inst [odb::dbInst_create $block $scan_flop [db_name $name]]
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell$name]
  }
  foreach pin_net $pins {
    lassign $pin_net pin net
    if {[catch {[$inst findITerm $pin] connect [dict get $nets $net]} message]} { error "$name $pin $net: [dict get $nets $net] $message" }
  }
  lappend added $inst
}
puts "eco insert: [llength $added] cells added from the patch netlist, [dict size $reused] copied cells found in release 1.3"
dict for {name existing} $reused { puts "  $name is $existing" }

# selectors ahead of the changed registers' D pins, from existing signals
proc net_of {net} {
  if {[string match {register *} $net] || [string match {port *} $net]} {
    if {![dict exists $::nets $net]} {
      dict set ::nets $net [expr {[lindex $net 0] eq "register" ? [register_net [lindex $net 1] [lindex $net 2]] : [port_net [lindex $net 1]]}]
    }
    return [dict get $::nets $net]
  }
  if {[dict exists $::nets $net]} { return [dict get $::nets $net] }
  return $net
}
proc add_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_select_$name]
  set output ""
  foreach {pin net} $connections {
    if {$net eq "out"} {
      set net [odb::dbNet_create $::block eco_select_${name}_net]
      set output $net
    }
    [$inst findITerm $pin] connect [net_of $net]
  }
  lappend ::added $inst
  return $output
}
# the net that drives a register's D pin now, and the pin moved to a new net
proc cut_d_pin {source} {
  set inst [find_inst [dict get $::frozen_registers $source]]
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  return [list $old $pin]
}

set address {u_register_file.read_address}
foreach bit {2 3 4 5 6 7 8 9 10 11} { set a$bit "register $address\[$bit\] Q" }

# a register-file read of a word below the mask window, waiting with no write waiting:
# the only case in which the read-data register takes a register's value
set write_waiting_n [add_cell write_waiting_n sg13g2_nand3b_1 [list A_N {register u_register_file.write_started Q} \
  B {register u_register_file.write_address_full Q} C {register u_register_file.write_data_full Q} Y out]]
set high_zero [add_cell high_zero sg13g2_nor4_1 [list A $a11 B $a10 C $a9 D $a8 Y out]]
set middle_zero [add_cell middle_zero sg13g2_nor2_1 [list A $a7 B $a6 Y out]]
set read_open [add_cell read_open sg13g2_and4_1 [list A {register u_register_file.read_address_full Q} \
  B $write_waiting_n C $high_zero D $middle_zero X out]]
set register_read [add_cell register_read sg13g2_nor2b_1 [list A {register u_register_file.read_started Q} B_N $read_open Y out]]
set low_zero [add_cell low_zero sg13g2_nor3_1 [list A $a4 B $a3 C $a2 Y out]]
set count_read [add_cell count_read sg13g2_and3_1 [list A $register_read B $a5 C $low_zero X out]]
set word_zero [add_cell word_zero sg13g2_nor4_1 [list A $a5 B $a4 C $a3 D $a2 Y out]]
set identity_read [add_cell identity_read sg13g2_and2_1 [list A $register_read B $word_zero X out]]
set status_low [add_cell status_low sg13g2_nor3_1 [list A $a5 B $a4 C $a3 Y out]]
set status_read [add_cell status_read sg13g2_and3_1 [list A $register_read B $status_low C $a2 X out]]

# read data: PAGE_COUNT on word 8, PAGE_DONE in STATUS, the revision in ID
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [cut_d_pin "u_register_file.s_axi_rdata\[$bit\]"] old pin
  switch $bit {
    2 { set old [add_cell status_done sg13g2_mux2_1 [list A0 $old A1 {u_stream_unpacker.page_done} S $status_read X out]] }
    8 { set old [add_cell revision_low sg13g2_nor2b_1 [list A $identity_read B_N $old Y out]] }
    9 { set old [add_cell revision_high sg13g2_or2_1 [list A $old B $identity_read X out]] }
  }
  set data [add_cell read_data_$bit sg13g2_mux2_1 [list A0 $old A1 "u_stream_unpacker.page_count\[$bit\]" S $count_read X out]]
  $pin connect $data
}
lassign [cut_d_pin {u_register_file.s_axi_rresp[1]}] old pin
$pin connect [add_cell read_response sg13g2_nor2b_1 [list A $count_read B_N $old Y out]]

# FRAME_ERR: a clear already present in the previous core cycle no longer clears, and the
# register file's reset holds the bit at 0
lassign [cut_d_pin u_stream_unpacker.frame_error] old pin
set held [add_cell frame_error_held sg13g2_a21o_1 [list A1 {register u_stream_unpacker.frame_error Q} \
  A2 u_stream_unpacker.frame_error_clear_seen B1 $old X out]]
set running [[[find_inst [dict get $frozen_registers u_register_file.clear_pulse]] findITerm RESET_B] getNet]
$pin connect [add_cell frame_error sg13g2_and2_1 [list A $held B $running X out]]

puts "eco insert: [llength $added] cells in all"
write_db build/eco/flow/7_1_eco_insert.odb
