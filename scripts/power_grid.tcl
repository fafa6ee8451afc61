# Holds an ECO revision of a level to the specification's frozen power grid:
# every shape of the supply nets (straps, rails, vias and supply pins) in the
# revision's final database equals one in its start database, and none is
# missing or added. Run in openroad from the project's root, with LEVEL naming
# the level, START_DB the database the revision starts from and REVISION_DB
# the revision's final database. A difference, a database that can't be read,
# or one with no supply shape, fails.

foreach name {LEVEL START_DB REVISION_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power grid: $name is not set"
  }
}
set level $::env(LEVEL)

proc box_text {box} {
  return [format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# One line a shape, sorted, for every net whose signal type is a supply's
proc supply_shapes {file} {
  if {![file exists $file]} {
    error "power grid: $file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "power grid: $file holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $::level} {
    error "power grid: $file holds [$block getName], not $::level"
  }
  set lines {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr nets
    set name [$net getName]
    foreach swire [$net getSWires] {
      set kind [$swire getWireType]
      foreach sbox [$swire getWires] {
        set shape [$sbox getWireShapeType]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          lappend lines "$name $kind $shape via [$via getName] at $x $y"
        } else {
          lappend lines "$name $kind $shape [[$sbox getTechLayer] getName] [box_text $sbox]"
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend lines "$name pin [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
        }
      }
    }
  }
  if {$nets == 0 || ![llength $lines]} {
    error "power grid: $file has no supply shape"
  }
  odb::dbDatabase_destroy $db
  return [list $nets [lsort $lines]]
}

lassign [supply_shapes $::env(START_DB)] start_nets start_lines
lassign [supply_shapes $::env(REVISION_DB)] revision_nets revision_lines

# Counted as multisets: a shape drawn twice counts twice
proc counts {lines} {
  set result [dict create]
  foreach line $lines {
    dict incr result $line
  }
  return $result
}
set start_counts [counts $start_lines]
set revision_counts [counts $revision_lines]
set missing {}
set added {}
dict for {line count} $start_counts {
  set other [expr {[dict exists $revision_counts $line] ? [dict get $revision_counts $line] : 0}]
  for {set k $other} {$k < $count} {incr k} {
    lappend missing $line
  }
}
dict for {line count} $revision_counts {
  set other [expr {[dict exists $start_counts $line] ? [dict get $start_counts $line] : 0}]
  for {set k $other} {$k < $count} {incr k} {
    lappend added $line
  }
}

puts "power grid of $level"
puts "start    $::env(START_DB): $start_nets supply nets, [llength $start_lines] shapes"
puts "revision $::env(REVISION_DB): $revision_nets supply nets, [llength $revision_lines] shapes"
puts "missing in the revision [llength $missing], added by the revision [llength $added]"
foreach line [lrange $missing 0 19] {
  puts "  missing: $line"
}
foreach line [lrange $added 0 19] {
  puts "  added: $line"
}
if {$start_nets != $revision_nets || [llength $missing] || [llength $added]} {
  puts "power grid: FAIL"
  exit 1
}
puts "power grid: PASS"
