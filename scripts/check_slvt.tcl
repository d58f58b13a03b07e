# ============================================================================
# check_slvt.tcl
# SLVT share of the standard cells over both levels
# ============================================================================

set limit 32.0

# Cells of each level by threshold flavor. A hardened block is counted once
# for every instance of it in the level that holds it.
set cells [dict create]
set instances [dict create]
foreach file $::env(CHECK_ODBS) {
  if {![file exists $file]} {
    puts "FAIL check_slvt: $file does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
  }
  set level [$block getName]
  dict set cells $level [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr instances $name
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      puts "FAIL check_slvt: $name in $level has no known threshold flavor"
      exit 1
    }
    dict set cells $level $flavor [expr {[dict get $cells $level $flavor] + 1}]
  }
}

set total 0
set slvt 0
dict for {level counts} $cells {
  set copies [expr {[dict exists $instances $level] ? [dict get $instances $level] : 1}]
  foreach flavor {R L SL} {
    incr total [expr {$copies * [dict get $counts $flavor]}]
  }
  incr slvt [expr {$copies * [dict get $counts SL]}]
  puts [format "%-12s x%d  RVT %6d  LVT %6d  SLVT %6d" $level $copies \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}
if {$total == 0} {
  puts "FAIL check_slvt: no standard cells in $::env(CHECK_ODBS)"
  exit 1
}

set share [expr {100.0 * $slvt / $total}]
set passed [expr {$share <= $limit}]
puts [format "%s check_slvt: %.1f%% SLVT, %d of %d cells (at most %.0f%%)" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $slvt $total $limit]
exit [expr {!$passed}]
