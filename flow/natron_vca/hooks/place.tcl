# Placement step of the top, sourced by flow/scripts/place.tcl after global
# placement and before port buffering and repair.
#
# Pixel-side nets across the partition stack. pixN_valid and the
# partitions' pix_ready leave from the west edge and feed the step keeper in
# the east column. Only the channels between the partitions carry horizontal
# wires (the partitions block M1 to M6), but the resizer buffers on the
# straight line over the stack, and its buffers land at the stack's edges with
# a span of some 200 um left between them (runs/top_rebuild.rst). Each such
# net gets a chain along the nearest channel toward the die's middle: one
# buffer in the west margin at the channel's height, three in the channel
# about 52 um apart and one in the gap east of the stack. Global placement's
# own buffers on these nets go first. The chain's cells are dont_touch: in a
# rebuild, timing repair took three of pix0_valid's five out, and the
# buffer it put in their place drove some 150 um straight over the stack to
# the accept gate (166.6 ps, -36.5 ps of setup at global route, against
# +17.8 ps with the chain whole). Repair may still buffer the nets between
# two chain cells, which run inside the channel.
# SLVT, since the chain's cells are kept out of repair (below): on the
# rebuild's global route, BUFx12f in SLVT took the step keeper's worst path
# from -41.5 to -5.8 ps against BUFx6f in LVT, in one estimate
set chain_cell BUFx12f_ASAP7_75t_SL
set stack_box [[$block findInst u_stripe0] getBBox]
set partition_width [expr {([$stack_box xMax] - [$stack_box xMin]) / $dbu}]
set core_box [$block getCoreArea]
set west_x [expr {([$core_box xMin] / $dbu + [lindex [[$block findInst u_stripe0] getLocation] 0] / $dbu) / 2.0}]
# channel centre between u_stripeA (north) and u_stripeB (south)
proc channel_y {north south} {
  set block [ord::get_db_block]
  set top [[[$block findInst u_stripe$south] getBBox] yMax]
  set bottom [[[$block findInst u_stripe$north] getBBox] yMin]
  return [expr {($top + $bottom) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
set channel_of [dict create 0 [channel_y 0 1] 1 [channel_y 1 2] 2 [channel_y 1 2] 3 [channel_y 2 3]]
set stack_x [expr {[lindex [[$block findInst u_stripe0] getLocation] 0] / $dbu}]
set chain_xs [list $west_x]
foreach step {1 2 3} {
  lappend chain_xs [expr {$stack_x + $step * $partition_width / 4.0}]
}
lappend chain_xs [expr {$stack_x + $partition_width + 2.5}]

proc is_plain_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
# the root net of each crossing path, and the buffers that placement hung on it
set chain_roots {}
foreach index {0 1 2 3} {
  lappend chain_roots $index [[$block findBTerm pix${index}_valid] getNet]
  lappend chain_roots $index [[[$block findInst u_stripe$index] findITerm pix_ready] getNet]
}
set placed_buffers {}
foreach {index net} $chain_roots {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_plain_buffer $inst]} {
        lappend placed_buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "Channel chains: [llength $placed_buffers] placement buffers removed first"
if {[llength $placed_buffers]} {
  # remove_buffers with a name that matches nothing strips every buffer
  set found [get_cells $placed_buffers]
  if {[llength $found] != [llength $placed_buffers]} {
    error "Channel chains: [llength $placed_buffers] buffers named, [llength $found] found"
  }
  remove_buffers {*}$placed_buffers
}
set chain_count 0
foreach index {0 1 2 3} {
  foreach root [list [[$block findBTerm pix${index}_valid] getNet] [[[$block findInst u_stripe$index] findITerm pix_ready] getNet]] {
    set loads {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $loads]} {
      error "Channel chains: net [$root getName] has no load in the column"
    }
    set net_name [$root getName]
    set step 0
    foreach x $chain_xs {
      set name chan_${index}_[incr chain_count]
      insert_buffer -buffer_cell $chain_cell -net [get_nets $net_name] -load_pins [get_pins $loads] \
        -location [list $x [dict get $channel_of $index]] -buffer_name $name -net_name ${name}_net
      # insert_buffer numbers the names that it is given: the new buffer is
      # found as the driver of the loads, and named as we want
      lassign [driver_of [[$block findITerm [lindex $loads 0]] getNet]] kind driver
      if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "Channel chains: no new buffer drives [lindex $loads 0]"
      }
      set buffer [$driver getInst]
      $buffer rename $name
      set net_name [[$driver getNet] getName]
      lappend channel_chain_cells $name
      incr step
    }
    puts [format "Channel chains: %s, %d loads, %d buffers at y %.2f" [$root getName] [llength $loads] $step [dict get $channel_of $index]]
  }
}

# buffer_ports, which comes next, leaves a port alone when a dont_touch cell
# hangs on it (RSZ-0085), and sign-off then finds pixN_valid meeting logic
# with no buffer between. Each such port gets its own buffer at the port,
# of the chain's cell, which is kept with the chain.
foreach index {0 1 2 3} {
  set port [$block findBTerm pix${index}_valid]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set box [$port getBBox]
  set name pix${index}_valid_port
  insert_buffer -buffer_cell $chain_cell -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
    -location [list [expr {[$box xMax] / $dbu + 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  lassign [driver_of [[$block findITerm [lindex $loads 0]] getNet]] kind driver
  if {$kind ne "pin" || [[$driver getInst] getName] eq [lindex [split [lindex $loads 0] /] 0]} {
    error "Channel chains: no port buffer on pix${index}_valid"
  }
  [$driver getInst] rename $name
  lappend channel_chain_cells $name
  puts "Channel chains: pix${index}_valid buffered at its port by $name, [llength $loads] loads"
}

# global_connect skips a dont_touch cell, so the chain's supplies are joined
# before the flag is set
global_connect
foreach name $channel_chain_cells {
  [$block findInst $name] setDoNotTouch 1
}

# Chains end on ungated flops. scan_out is a port, so the last flop of each
# chain must be clocked near the mean arrival, and a flop behind a clock gate
# is clocked later (58 ps over the mean, against 47 allowed, at the end of
# chain 17 in one build). The clock-tree stage orders each chain's leaves by
# their flops' mean place along the chain, so each chain takes its gated
# flops first and its ungated ones last, each group in its stitched order.
# Either group may run backward, whichever puts the two flops where the
# groups meet nearest each other. A hop that repair buffers together with the
# flop's logic breaks the chain for the clock-tree stage, so hops stay short.
proc flop_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}
dict for {index domain} $chain_domains($level) {
  set root [[$block findBTerm $domain] getNet]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set gated {}
  set ungated {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[[$next findITerm CLK] getNet] eq $root} {
      lappend ungated $next
    } else {
      lappend gated $next
    }
    set net [[$next findITerm QN] getNet]
  }
  set port [$block findBTerm scan_out\[$index\]]
  if {[$port getNet] ne $net || ![llength $ungated]} {
    error "Chain order: chain $index does not end at scan_out or has no ungated flop"
  }
  if {![llength $gated]} {
    puts "Chain order: chain $index has no gated flop"
    continue
  }
  set best {}
  foreach first [list $gated [lreverse $gated]] {
    foreach second [list $ungated [lreverse $ungated]] {
      set gap [flop_distance [lindex $first end] [lindex $second 0]]
      if {![llength $best] || $gap < [lindex $best 0]} {
        set best [list $gap $first $second]
      }
    }
  }
  lassign $best gap first second

  # A chain must not end on a synchronizer's first stage, so the nearest
  # flop before it that is not one takes the end
  set last [expr {[llength $second] - 1}]
  set end $last
  while {$end >= 0 && [is_first_stage [lindex $second $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "Chain order: chain $index has only synchronizer first stages among its ungated flops"
  }
  if {$end != $last} {
    set moved [lindex $second $end]
    set second [concat [lreplace $second $end $end] [list $moved]]
    puts "Chain order: chain $index ends on [$moved getName], not on a synchronizer's first stage"
  }
  set order [concat $first $second]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $port disconnect
  $port connect $previous
  puts [format "Chain order: chain %d, %d gated flops, then %d ungated, %.1f um where they meet" \
          $index [llength $gated] [llength $ungated] [expr {$gap / $dbu}]]
}

# Chain ends. The last flop of a chain also drives logic, and repair buffers
# that net as one tree, so a buffer between the flop and scan_out can also
# feed the logic. The clock tree stage then finds no plain path from the chain
# to its port (cts.tcl: chain 19 in one build). Each scan_out gets a buffer of
# its own at the last flop, ahead of repair.
set scan_out_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set scan_out_buffers {}
dict for {index domain} $chain_domains($level) {
  set port [$block findBTerm scan_out\[$index\]]
  set net [$port getNet]
  lassign [driver_of $net] kind driver
  if {$kind ne "pin"} {
    error "Chain ends: scan_out\[$index\] is not driven by a flop"
  }
  if {[llength [$net getITerms]] < 2} {
    continue
  }
  set name scan_out${index}_buffer
  set buffer [odb::dbInst_create $block $scan_out_buffer $name]
  set location [[$driver getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set end_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $end_net
  $port disconnect
  $port connect $end_net
  lappend scan_out_buffers $name
  puts "Chain ends: scan_out\[$index\] buffered at [[$driver getInst] getName], [expr {[llength [$net getITerms]] - 2}] other loads"
}
global_connect
