# SLVT share of each level and of the whole block, run by slvt_share.sh

# Each level goes into a database of its own.
proc load_level {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    foreach lef $::env(SLVT_LEFS) {
      odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $path]
  } else {
    odb::read_db $db $path
    set chip [$db getChip]
  }
  if {$chip eq "NULL" || $chip eq ""} {
    error "no design in $path"
  }
  return [$chip getBlock]
}

# Cells are counted as sign-off counts placed cells: taps, fill, decap and
# end caps are left out, and so are hardened blocks, which count as copies.
proc count_cells {block} {
  set counts [dict create cells 0 SLVT 0 LVT 0 RVT 0 other 0]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    dict incr counts cells
    switch -glob [$master getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  dict set counts blocks $blocks
  return $counts
}

proc share {slvt cells} {
  return [expr {100.0 * $slvt / $cells}]
}

if {[catch {
  set limit $::env(SLVT_LIMIT_PCT)
  set copies $::env(SLVT_COPIES)

  # tile
  set tile_block [load_level $::env(SLVT_TILE)]
  set tile_name [$tile_block getName]
  set tile [count_cells $tile_block]
  if {[dict get $tile cells] == 0} {
    error "$::env(SLVT_TILE) holds no standard cells"
  }
  if {[dict size [dict get $tile blocks]]} {
    error "the tile $tile_name holds blocks: [dict keys [dict get $tile blocks]]"
  }

  # top
  set top_block [load_level $::env(SLVT_TOP)]
  set top [count_cells $top_block]
  set placed_copies 0
  if {[dict exists $top blocks $tile_name]} {
    set placed_copies [dict get $top blocks $tile_name]
  }
  if {$placed_copies != $copies} {
    error "the top [$top_block getName] holds $placed_copies instances of $tile_name, expected $copies"
  }
  if {[dict size [dict get $top blocks]] > 1} {
    error "the top holds other blocks: [dict keys [dict get $top blocks]]"
  }
  if {[dict get $top cells] == 0} {
    error "$::env(SLVT_TOP) holds no standard cells"
  }

  set all_cells [expr {$copies * [dict get $tile cells] + [dict get $top cells]}]
  set all_slvt [expr {$copies * [dict get $tile SLVT] + [dict get $top SLVT]}]
  set misses {}
  foreach {level cells slvt} [list $tile_name [dict get $tile cells] [dict get $tile SLVT] \
      [$top_block getName] [dict get $top cells] [dict get $top SLVT] \
      block $all_cells $all_slvt] {
    set percent [share $slvt $cells]
    puts [format "%-10s %7d cells, %6d SLVT, %5.1f%%" $level $cells $slvt $percent]
    if {$percent > $limit} {
      lappend misses $level
    }
  }
  foreach {level counts} [list $tile_name $tile [$top_block getName] $top] {
    puts [format "%-10s LVT %d, RVT %d, other %d" $level [dict get $counts LVT] [dict get $counts RVT] \
      [dict get $counts other]]
  }

  set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }] over the limit)" : "PASS"}]
  puts [format "slvt_share: block %.1f%% SLVT of %d cells (%d x %s %.1f%%, top %.1f%%), limit %s%%: %s" \
    [share $all_slvt $all_cells] $all_cells $copies $tile_name \
    [share [dict get $tile SLVT] [dict get $tile cells]] \
    [share [dict get $top SLVT] [dict get $top cells]] $limit $verdict]
  if {[llength $misses]} {
    exit 1
  }
} message]} {
  puts "slvt_share: ERROR $message"
  exit 2
}
