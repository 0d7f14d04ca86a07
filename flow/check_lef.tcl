set abstract build/handoff/mgu.lef
read_db build/final/mgu.odb
set block [ord::get_db_block]
set die [$block getDieArea]
read_lef $abstract
set master [[ord::get_db] findMaster mgu]
if {$master eq "NULL"} {
  error "$abstract holds no macro mgu"
}

# OUTLINE
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  error "$abstract has an outline of [$master getWidth] by [$master getHeight], the database $width by $height"
}

# PINS AGAINST THE DATABASE
proc shapes {boxes} {
  global die
  set found {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    lappend found [list $layer [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
  return [lsort $found]
}
set mismatches {}
set layers {}
set supply_level 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend mismatches "$name is missing"
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    lappend placed {*}[$bpin getBoxes]
  }
  set expected [shapes $placed]
  set abstracted {}
  foreach mpin [$mterm getMPins] {
    lappend abstracted {*}[$mpin getGeometry]
  }
  if {[shapes $abstracted] ne $expected} {
    lappend mismatches "$name has the shapes [shapes $abstracted], the database $expected"
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    lappend mismatches "$name is [$mterm getSigType], the database [$bterm getSigType]"
  }
  foreach shape $expected {
    dict incr layers "[$bterm getSigType] [lindex $shape 0]"
    if {[$bterm getSigType] in {POWER GROUND}} {
      set level [[[ord::get_db_tech] findLayer [lindex $shape 0]] getRoutingLevel]
      if {$supply_level == 0 || $level < $supply_level} {
        set supply_level $level
      }
    }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend mismatches "$abstract has [llength [$master getMTerms]] pins, the database [llength [$block getBTerms]]"
}
if {[llength $mismatches]} {
  error "[llength $mismatches] pins of $abstract differ from the database:\n[join [lrange $mismatches 0 19] \n]"
}

# OBSTRUCTIONS
# Exactly one cover of the whole outline on each routing layer below the supply pins, and nothing else.
set expected {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
    lappend expected [list [$layer getName] 0 0 $width $height]
  }
}
set covers {}
foreach box [$master getObstructions] {
  lappend covers [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort $covers] ne [lsort $expected] || ![llength $covers]} {
  error "$abstract has the obstructions {$covers}, expected {$expected}"
}

set dbu [$block getDbUnitsPerMicron]
puts [format "%s: outline %.3f by %.3f um, %d pins, pin shapes by layer {%s}, covers on %s" $abstract \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]] $layers \
  [join [lmap cover $expected {lindex $cover 0}] " "]]
