set start [clock milliseconds]

# Both databases are read into odb databases of their own, since read_db would load only one into the session.
proc read_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "compare_base: $variable is not set"
    exit 2
  }
  set path $::env($variable)
  if {![file isfile $path] || ![file readable $path]} {
    puts "compare_base: cannot read $variable $path"
    exit 2
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message] || [$database getChip] eq "NULL" ||
      [[$database getChip] getBlock] eq "NULL"} {
    puts "compare_base: $variable $path is not a database with a block"
    exit 2
  }
  set block [[$database getChip] getBlock]
  puts "compare_base: $variable $path, [llength [$block getInsts]] instances"
  return $block
}
set base [read_block BASE_DB]
set new [read_block NEW_DB]

set differences {}
set kinds [dict create]
proc differ {kind message} {
  global differences kinds
  dict incr kinds $kind
  if {[llength $differences] < 20} {
    lappend differences [format "%-22s %s" $kind $message]
  }
}

proc um {block value} {
  return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

proc box_um {block box} {
  return "([um $block [$box xMin]] [um $block [$box yMin]]) ([um $block [$box xMax]] [um $block [$box yMax]])"
}

# Only what lies below the routing is compared. Wires, vias, special wiring, net connections and pin shapes are left
# out, because a metal-only ECO may change all of them.

# UNITS AND OUTLINE
if {[$base getDbUnitsPerMicron] != [$new getDbUnitsPerMicron]} {
  differ units "[$base getDbUnitsPerMicron] to [$new getDbUnitsPerMicron] per um"
}
foreach area {Die Core} {
  set base_box [$base get${area}Area]
  set new_box [$new get${area}Area]
  if {[box_um $base $base_box] ne [box_um $new $new_box]} {
    differ "[string tolower $area] area" "[box_um $base $base_box] to [box_um $new $new_box]"
  }
}

# ROWS
proc rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict incr rows "[$row getName] [[$row getSite] getName] ([um $block $x] [um $block $y]) [$row getOrient]\
      [$row getSiteCount] sites at [um $block [$row getSpacing]] [$row getDirection]"
  }
  return $rows
}
set row_count [rows $base]
dict for {row count} [rows $new] {
  dict incr row_count $row -$count
}
dict for {row count} $row_count {
  if {$count > 0} {
    differ "row removed" $row
  } elseif {$count < 0} {
    differ "row added" $row
  }
}

# PLACEMENT BLOCKAGES
proc blockages {block} {
  set blockages [dict create]
  foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    set blockage_text "[box_um $block [$blockage getBBox]] [expr {[$blockage isSoft] ? "soft" : "hard"}]\
      density [$blockage getMaxDensity]"
    if {$owner ne "NULL"} {
      append blockage_text " of [$owner getName]"
    }
    dict incr blockages $blockage_text
  }
  return $blockages
}
set blockage_count [blockages $base]
dict for {blockage count} [blockages $new] {
  dict incr blockage_count $blockage -$count
}
dict for {blockage count} $blockage_count {
  if {$count > 0} {
    differ "blockage removed" $blockage
  } elseif {$count < 0} {
    differ "blockage added" $blockage
  }
}

# INSTANCES
# Fillers, tap cells and the SRAMs are instances like any other. Halos are compared too, although this floorplan
# sets none.
proc placements {block} {
  set placements [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set halo [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    dict set placements [$inst getName] [list [$master getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus] $halo]
  }
  return $placements
}
set base_placements [placements $base]
set new_placements [placements $new]

foreach name [lsort [dict keys $base_placements]] {
  lassign [dict get $base_placements $name] master x y orient status halo
  if {![dict exists $new_placements $name]} {
    differ "instance removed" "$name $master"
    continue
  }
  lassign [dict get $new_placements $name] new_master new_x new_y new_orient new_status new_halo
  if {$new_master ne $master} {
    differ master "$name $master to $new_master"
  }
  if {$new_x != $x || $new_y != $y} {
    differ moved "$name ([um $base $x] [um $base $y]) to ([um $new $new_x] [um $new $new_y])"
  }
  if {$new_orient ne $orient} {
    differ orientation "$name $orient to $new_orient"
  }
  if {$new_status ne $status} {
    differ "placement status" "$name $status to $new_status"
  }
  if {$new_halo ne $halo} {
    differ halo "$name $halo to $new_halo"
  }
}
foreach name [lsort [dict keys $new_placements]] {
  if {![dict exists $base_placements $name]} {
    differ "instance added" "$name [lindex [dict get $new_placements $name] 0]"
  }
}

# PLACEMENTS WITHOUT NAMES
# The same placements counted as a multiset of master, location and orientation catch a change that renaming would
# hide from the comparison by name.
set layout [dict create]
dict for {name placement} $base_placements {
  dict incr layout [lrange $placement 0 3]
}
dict for {name placement} $new_placements {
  dict incr layout [lrange $placement 0 3] -1
}
dict for {placement count} $layout {
  lassign $placement master x y orient
  set where "$master ([um $base $x] [um $base $y]) $orient"
  for {set i 0} {$i < abs($count)} {incr i} {
    differ [expr {$count > 0 ? "placement only in base" : "placement only in new"}] $where
  }
}

# MASTERS IN USE
# A master of the same name but another size would pass every test above.
set masters [dict create]
dict for {name placement} $base_placements {
  dict set masters [lindex $placement 0] 1
}
foreach master_name [lsort [dict keys $masters]] {
  set base_master [[$base getDataBase] findMaster $master_name]
  set new_master [[$new getDataBase] findMaster $master_name]
  if {$new_master eq "NULL"} {
    differ "master missing" $master_name
    continue
  }
  set base_size "[$base_master getWidth] [$base_master getHeight] [$base_master getType]"
  set new_size "[$new_master getWidth] [$new_master getHeight] [$new_master getType]"
  if {$base_size ne $new_size} {
    differ "master size" "$master_name $base_size to $new_size"
  }
}

# SUMMARY
set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
if {$total} {
  puts "differences by kind"
  dict for {kind count} $kinds {
    puts [format "  %-22s %d" $kind $count]
  }
  puts "first [llength $differences] differences"
  foreach line $differences {
    puts "  $line"
  }
}
puts [format "compared in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$total} {
  puts "BASE CHANGED $total differences"
  exit 1
}
puts "BASE SAME"
