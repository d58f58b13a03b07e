# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching by odb
# ============================================================================

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------

# ASAP7's scan_replace crashes, and odb refuses swapMaster between masters
# with different pins, so every DFFHQNx<n> is rebuilt as SDFHx<n> under the
# same name. SE goes to the scan enable. SI is tied to the flop's own QN until
# the chains are stitched, so that no input floats.
# Reset synchronizers (DFFASRHQN) have no scan twin and stay out of the
# chains, since scan_mode bypasses them. Their names go to the variable
# named by skipped_name.
proc replace_with_scan_flops {scan_enable {skipped_name ""}} {
  if {$skipped_name ne ""} {
    upvar 1 $skipped_name skipped
  }
  set skipped {}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
      lappend skipped [$inst getName]
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "replace_with_scan_flops: [$inst getName] ($master_name) has no scan twin"
      }
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr replaced
  }
  foreach name $skipped {
    puts "replace_with_scan_flops: $name left without scan"
  }
  return $replaced
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Flops are cut into one band of rows for each chain, and each band is walked
# in a serpentine over columns of the given width, so that every SI net is short.
# Chain k runs from port scan_in[k] to port scan_out[k].
proc stitch_scan_chains {chains max_length column_width} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count > $chains * $max_length} {
    error "stitch_scan_chains: $count flops exceed $chains chains of $max_length"
  }

  set step [expr {round($column_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set by_height [lsort -integer -index 2 $flops]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered {}
    foreach flop $band {
      lassign $flop inst x y
      set column [expr {$x / $step}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend ordered [list $inst $column $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the RTL ties scan_out low, so the port moves to a net of its own
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    set out [odb::dbNet_create $block "scan_out_chain$chain"]
    $port connect $out

    # the last QN also feeds logic, so the port gets a buffer of its own
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}[[[$previous getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $ordered]
  }
  return $lengths
}
