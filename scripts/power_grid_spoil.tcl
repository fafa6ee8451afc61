# A bad input for scripts/power_grid.tcl: the database IN_DB with one strap of
# its first power net taken out, written to OUT_DB. The check must fail on it.
foreach name {IN_DB OUT_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power grid spoil: $name is not set"
  }
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set taken ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE"} {
        set taken "[$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        odb::dbSBox_destroy $sbox
        break
      }
    }
    if {$taken ne ""} {
      break
    }
  }
  if {$taken ne ""} {
    break
  }
}
if {$taken eq ""} {
  error "power grid spoil: no strap found in $::env(IN_DB)"
}
puts "taken out: $taken"
write_db $::env(OUT_DB)
