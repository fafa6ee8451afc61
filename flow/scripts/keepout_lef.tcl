# Abstract LEF for chip integration, with the level's keep-outs left free
#
# write_abstract_lef obstructs the whole outline on every layer in use, the
# PLL keep-out included, where the chip places the column PLL. A keep-out is
# a hard placement blockage with routing obstructions of the same box on
# every routing layer in the level. Its box is cut out of each obstruction.
# Run in openroad with LEVEL, BUILD_ROOT, LEF_IN and LEF_OUT.
set level $::env(LEVEL)
set build $::env(BUILD_ROOT)/$level

read_db $build/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns_of {values} {
  set text {}
  foreach value $values {
    set number [format %.3f [expr {$value / double($::dbu)}]]
    lappend text [regsub {\.?0+$} $number ""]
  }
  return $text
}

set dbu [$tech getDbUnitsPerMicron]

# Routing obstructions by box
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  dict lappend obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getName]
}

# Routing layers that the abstract obstructs
set channel [open $::env(LEF_IN)]
set lines [split [read $channel] \n]
close $channel
set routing_layers {}
set in_obstructions 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && $name ni $routing_layers} {
      lappend routing_layers $name
    }
  }
}

set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $obstructed $rect]} {
    continue
  }
  set missing {}
  foreach name $routing_layers {
    if {$name ni [dict get $obstructed $rect]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "placement blockage [microns_of $rect] is open to routing on $missing"
  }
  lappend keepouts $rect
}

# A rectangle minus a box: the parts south and north of the box, then west
# and east of it within its rows
proc cut {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
    return [list $rect]
  }
  set parts {}
  if {$by1 > $y1} {
    lappend parts [list $x1 $y1 $x2 $by1]
  }
  if {$by2 < $y2} {
    lappend parts [list $x1 $by2 $x2 $y2]
  }
  set low [expr {max($y1, $by1)}]
  set high [expr {min($y2, $by2)}]
  if {$bx1 > $x1} {
    lappend parts [list $x1 $low $bx1 $high]
  }
  if {$bx2 < $x2} {
    lappend parts [list $bx2 $low $x2 $high]
  }
  return $parts
}

set output {}
set in_obstructions 0
set cuts 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    lappend output $line
    continue
  }
  set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set parts [list $rect]
  foreach keepout $keepouts {
    set parts [concat {*}[lmap part $parts {cut $part $keepout}]]
  }
  if {$parts ne [list $rect]} {
    incr cuts
  }
  foreach part $parts {
    lappend output "${indent}RECT  [join [microns_of $part] { }] ;"
  }
}

set channel [open $::env(LEF_OUT) w]
puts -nonewline $channel [join $output \n]
close $channel
foreach keepout $keepouts {
  puts "Keep-out [join [microns_of $keepout] { }] um left free of obstructions"
}
puts "[llength $keepouts] keep-outs, $cuts obstruction rectangles cut, routing layers $routing_layers"
