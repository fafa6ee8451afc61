# Revision C's netlist edits on the top's database: CTRL bit 12
# (freeze_flagged) in the ring's register, the settings snapshot and the
# core's copy, and the class unit's SRAM enables held for a flagged record
# while the bit is set. Sourced by revision_c.tcl.
#
# The revision's RTL puts the new bit on top of the settings word (bit 224),
# so that every register of the base keeps its name, and the synthesis of the
# revised sources has exactly three registers more:
#   u_registers/ctrl[12], u_settings_cdc.snap_settings[224] and
#   u_settings_cdc.core_settings[224].
# Each is made as a copy of bit 11 (cand_all) of the same register: the same
# cell, clock leaf and scan enable, and a copy of the logic ahead of its D pin
# that depends on the bit's own slice. Shared logic, such as the write enable
# and the reset, is not copied. Flops have only QN, so the slice's nets are
# the QN nets.

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "revision C: no net $name"
  }
  return $net
}

# The one instance whose plain name starts with the given prefix
proc find_register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision C: [llength $found] registers named $prefix*, expected one"
  }
  return [lindex $found 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision C: [plain_name $inst] has no output"
}

# A combinational standard cell, which the copy may go through
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![$master isSequential]}]
}

# Whether a net depends on one of the slice's nets through logic alone
proc depends {net slice} {
  if {[dict exists $slice $net]} {
    return 1
  }
  if {[dict exists $::depends_memo $net]} {
    return [dict get $::depends_memo $net]
  }
  dict set ::depends_memo $net 0
  set result 0
  lassign [driver_of $net] kind driver
  if {$kind eq "pin" && [is_logic [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends [$iterm getNet] $slice]} {
        set result 1
        break
      }
    }
  }
  dict set ::depends_memo $net $result
  return $result
}

# The new slice's net for a net of the old one: the mapped net, the net
# itself where it does not depend on the slice, or the output of a copy of
# its driver with every input mapped in turn
proc copy_net {net slice label} {
  if {[dict exists $slice $net]} {
    return [dict get $slice $net]
  }
  if {![depends $net $slice]} {
    return $net
  }
  if {[dict exists $::copied $net]} {
    return [dict get $::copied $net]
  }
  lassign [driver_of $net] kind driver
  set inst [$driver getInst]
  set count [incr ::copy_count]
  set copy [odb::dbInst_create $::block [$inst getMaster] "revc_${label}_$count"]
  if {$copy eq "NULL"} {
    error "revision C: could not create the copy of [plain_name $inst]"
  }
  set output [odb::dbNet_create $::block "revc_${label}_${count}_net"]
  dict set ::copied $net $output
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$iterm eq $driver} {
      [$copy findITerm $pin] connect $output
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [copy_net [$iterm getNet] $slice $label]
    }
  }
  place_beside $copy $inst
  lappend ::added [list $copy "copy of [plain_name $inst] ([[$inst getMaster] getName]) for $label"]
  return $output
}

proc place_beside {inst anchor} {
  if {[$anchor getPlacementStatus] eq "NONE"} {
    return
  }
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_at_pin {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# A register of the new bit as a copy of an old bit's register. slice maps
# the old bit's nets to the new bit's; the new register's QN joins it first.
# With scan, the new flop goes into the old one's chain just ahead of it, on
# the same clock leaf, so that the chain's other hops stay as they were.
proc copy_register {old name slice label scan} {
  set ::depends_memo {}
  set ::copied {}
  set flop [odb::dbInst_create $::block [$old getMaster] $name]
  if {$flop eq "NULL"} {
    error "revision C: register $name exists"
  }
  set qn [odb::dbNet_create $::block "revc_${label}_qn"]
  [$flop findITerm QN] connect $qn
  dict set slice [[$old findITerm QN] getNet] $qn
  [$flop findITerm CLK] connect [[$old findITerm CLK] getNet]
  [$flop findITerm D] connect [copy_net [[$old findITerm D] getNet] $slice $label]
  if {$scan} {
    set si [$old findITerm SI]
    set previous [$si getNet]
    if {$previous eq "NULL"} {
      error "revision C: [plain_name $old] is on no scan chain"
    }
    [$flop findITerm SE] connect [[$old findITerm SE] getNet]
    [$flop findITerm SI] connect $previous
    $si disconnect
    $si connect $qn
  }
  place_beside $flop $old
  lappend ::added [list $flop "register [plain_name $flop] ([[$old getMaster] getName]), beside and ahead of [plain_name $old] in its scan chain, on its clock net [[[$old findITerm CLK] getNet] getName]"]
  return $flop
}

proc new_gate {master_name name inputs output anchor} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "revision C: no cell $master_name"
  }
  set gate [odb::dbInst_create $::block $master $name]
  foreach {pin net} $inputs {
    [$gate findITerm $pin] connect $net
  }
  [$gate findITerm Y] connect $output
  place_at_pin $gate $anchor
  return $gate
}

# The edits. scan is 0 only for a netlist without scan chains.
proc revision_c_edits {scan} {
  set ::added {}
  set ::copy_count 0
  set ::depends_memo {}
  set ::copied {}

  # CTRL bit 12 from access_wdata[12], as bit 11 from access_wdata[11]
  set ctrl_old [find_register "u_registers/ctrl\[11\]\$"]
  set ctrl_name [string map {\\\[11\\\] \\\[12\\\]} [$ctrl_old getName]]
  set ctrl [copy_register $ctrl_old $ctrl_name \
    [dict create [find_net access_wdata\[11\]] [find_net access_wdata\[12\]]] ctrl12 $scan]
  set ctrl_qn [[$ctrl findITerm QN] getNet]

  # the ring's snapshot, taken from CTRL bit 12 as bit 11 is from bit 11
  set snap_old [find_register "u_settings_cdc.snap_settings\[11\]\$"]
  set snap_name [string map {\\\[11\\\] \\\[224\\\]} [$snap_old getName]]
  set snap [copy_register $snap_old $snap_name \
    [dict create [[$ctrl_old findITerm QN] getNet] $ctrl_qn] snap224 $scan]
  set snap_qn [[$snap findITerm QN] getNet]

  # the core's copy, from the snapshot
  set core_old [find_register "u_settings_cdc.core_settings\[11\]\$"]
  set core_name [string map {\\\[11\\\] \\\[224\\\]} [$core_old getName]]
  set core [copy_register $core_old $core_name \
    [dict create [[$snap_old findITerm QN] getNet] $snap_qn] core224 $scan]
  set freeze_n [[$core findITerm QN] getNet]

  # Reads of CTRL return bit 12: access_rdata[12] |= (access_addr == CTRL) & ctrl[12],
  # with CTRL at address 1. The address decode is new, from the address bits' own nets.
  set rdata [find_net access_rdata\[12\]]
  lassign [driver_of $rdata] kind rdata_driver
  if {$kind ne "pin"} {
    error "revision C: access_rdata\[12\] has no driving cell"
  }
  set addr {}
  for {set i 0} {$i < 12} {incr i} {
    lappend addr [find_net access_addr\[$i\]]
  }
  set anchor $rdata_driver
  foreach name {high_0 high_1 high_2 high_any read_n bit base} {
    set net($name) [odb::dbNet_create $::block "revc_rdata12_$name"]
  }
  set gates {}
  lappend gates [new_gate OR4x1_ASAP7_75t_L revc_ctrl_addr_0 \
    [list A [lindex $addr 1] B [lindex $addr 2] C [lindex $addr 3] D [lindex $addr 4]] $net(high_0) $anchor] \
    "address bits 4:1, any high"
  lappend gates [new_gate OR4x1_ASAP7_75t_L revc_ctrl_addr_1 \
    [list A [lindex $addr 5] B [lindex $addr 6] C [lindex $addr 7] D [lindex $addr 8]] $net(high_1) $anchor] \
    "address bits 8:5, any high"
  lappend gates [new_gate OR3x1_ASAP7_75t_L revc_ctrl_addr_2 \
    [list A [lindex $addr 9] B [lindex $addr 10] C [lindex $addr 11]] $net(high_2) $anchor] \
    "address bits 11:9, any high"
  lappend gates [new_gate OR3x1_ASAP7_75t_L revc_ctrl_addr_3 \
    [list A $net(high_0) B $net(high_1) C $net(high_2)] $net(high_any) $anchor] \
    "address bits 11:1, any high"
  lappend gates [new_gate NOR2x1_ASAP7_75t_L revc_ctrl_read \
    [list A $ctrl_qn B $net(high_any)] $net(read_n) $anchor] \
    "CTRL bit 12 with address bits 11:1 low"
  $rdata_driver disconnect
  $rdata_driver connect $net(base)
  lappend gates [new_gate AO21x1_ASAP7_75t_L revc_rdata12 \
    [list A1 [lindex $addr 0] A2 $net(read_n) B $net(base)] $rdata $anchor] \
    "access_rdata\[12\]: the base's bit, or CTRL bit 12 on a read of address 1 (CTRL)"
  foreach {gate description} $gates {
    lappend ::added [list $gate $description]
  }

  # Class unit: the SRAM's ce and we are held low in the write-back cycle of
  # a flagged record while the bit is set. write_go is write_valid, and a read
  # or mailbox cycle never falls on it, so ce & !held and we & !held equal the
  # revision's (write_go & !held) | mbox_go | read_go and (write_go & !held) | mbox_go.
  # not_held = write_go_n | freeze_n | (write_open_n & write_short_n).
  set write_go_n [[[find_register "u_class_unit/write_go\$"] findITerm QN] getNet]
  set open_n [[[find_register "u_class_unit/write_open\$"] findITerm QN] getNet]
  set short_n [[[find_register "u_class_unit/write_short\$"] findITerm QN] getNet]
  set sram [$::block findInst u_class_unit/u_means/u_macro]
  if {$sram eq "NULL"} {
    error "revision C: no class SRAM u_class_unit/u_means/u_macro"
  }
  set not_held_early [odb::dbNet_create $::block revc_not_held_early_net]
  set gate [new_gate AO211x2_ASAP7_75t_L revc_not_held \
    [list A1 $open_n A2 $short_n B $write_go_n C $freeze_n] $not_held_early [$sram findITerm ce_in]]
  lappend ::added [list $gate "not held: write_go low, freeze_flagged low, or neither flag"]

  # The flags come straight from their registers, and the SRAM's ce_in and
  # we_in need about 50 ps of hold, so a hold cell follows the gate.
  set not_held [odb::dbNet_create $::block revc_not_held_net]
  set gate [new_gate HB4xp67_ASAP7_75t_L revc_not_held_delay [list A $not_held_early] $not_held [$sram findITerm ce_in]]
  lappend ::added [list $gate "hold delay of not held"]
  foreach pin {ce_in we_in} {
    set iterm [$sram findITerm $pin]
    set old [$iterm getNet]
    set new [odb::dbNet_create $::block "revc_sram_${pin}_net"]
    $iterm disconnect
    $iterm connect $new
    set gate [new_gate AND2x2_ASAP7_75t_L "revc_sram_$pin" [list A $old B $not_held] $new $iterm]
    lappend ::added [list $gate "class SRAM $pin held for a flagged record"]
  }
  return $::added
}
