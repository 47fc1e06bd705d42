# Dumps the core, every placed instance and every pin of LAYOUT_DB as boxes in um to LAYOUT_DUMP.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_DUMP) w]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set kind filler
  } elseif {[string match "*CK*" [$master getName]] || [string match "clkbuf*" [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
close $out
