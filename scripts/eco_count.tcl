# Holds an ECO revision of a level to the specification's limit on cells added
# or moved. Run in openroad from the project's root, with LEVEL naming the
# level, REVISION_DB the revision's final database and BASE_DB the base's
# (default build/LEVEL/6_final.odb). A miss, and anything that can't be read,
# fails.

set level vca_stripe
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set limits {vca_stripe 300 natron_vca 200}
if {![dict exists $limits $level]} {
  error "unknown level $level"
}
set limit [dict get $limits $level]

if {![info exists ::env(REVISION_DB)]} {
  error "REVISION_DB names no database"
}
set revision_file $::env(REVISION_DB)
set base_file build/$level/6_final.odb
if {[info exists ::env(BASE_DB)]} {
  set base_file $::env(BASE_DB)
}

# Placed cells by name, fill aside, since the final stage fills every
# database anew
proc cells_of {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $::level} {
    error "$file holds [$block getName], not $::level"
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "$file: [$inst getName] is not placed"
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  if {![dict size $cells]} {
    error "$file has no cells"
  }
  return $cells
}

puts "== $level: $revision_file against $base_file"
set base [cells_of $base_file]
set revision [cells_of $revision_file]

set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $revision {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  set before [dict get $base $name]
  if {[lindex $cell 0] ne [lindex $before 0]} {
    lappend resized $name
  }
  if {[lrange $cell 1 end] ne [lrange $before 1 end]} {
    lappend moved $name
  }
}
dict for {name cell} $base {
  if {![dict exists $revision $name]} {
    lappend removed $name
  }
}

foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  puts [format "cells %-8s %5d  %s" $label [llength $names] [join [lrange $names 0 9] " "][expr {[llength $names] > 10 ? " ..." : ""}]]
}
set count [expr {[llength $added] + [llength $moved]}]
if {$count > $limit} {
  puts "MISS  $count cells added or moved, at most $limit"
  exit 1
}
puts "ok    $count cells added or moved, at most $limit"
