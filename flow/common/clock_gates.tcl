# ============================================================================
# clock_gates.tcl
# Splitting clock gates by location before the clock tree is built
# ============================================================================

# Synthesis gives one ICGx1 to each enable, however many registers it has,
# and the tree builder then puts a tree of two or three buffer levels under
# each gate and balances the gates with chains of delay buffers. Here each
# gate is copied until no copy drives more than max_sinks clock pins, the
# sinks going to the copy by location (halves along the longer side of
# their box, again and again), and each copy is sized for its share and set
# at the centre of its sinks. The tree is then built on the ungated net
# alone, and each gate drives its sinks directly.

namespace eval clock_gates {
  # drive by sinks: the smallest gate that keeps the clock slew in bounds
  variable sizes {{8 ICGx2_ASAP7_75t_R} {16 ICGx3_ASAP7_75t_R} {1000000 ICGx4_ASAP7_75t_R}}

  proc sink_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
  }

  # clusters of at most max_sinks and max_span (dbu, 0 for no limit), split
  # at the median of the longer side
  proc bisect {sinks max_sinks {max_span 0}} {
    if {[llength $sinks] <= 1} {
      return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [sink_position $sink] x y
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span_over [expr {$max_span > 0 && max($width, $height) > $max_span}]
    if {[llength $sinks] <= $max_sinks && !$span_over} {
      return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
      lappend keyed [list [lindex [sink_position $sink] $axis] $sink]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
      lappend low [lindex $pair 1]
    }
    foreach pair [lrange $keyed $half end] {
      lappend high [lindex $pair 1]
    }
    return [concat [bisect $low $max_sinks $max_span] [bisect $high $max_sinks $max_span]]
  }

  proc master_for {count} {
    variable sizes
    foreach pair $sizes {
      lassign $pair limit name
      if {$count <= $limit} {
        return [[ord::get_db] findMaster $name]
      }
    }
  }

  proc centre {sinks} {
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign [sink_position $sink] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $sinks]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }

  # Returns the number of gates before and after. Gates in skip are left
  # as they are.
  proc split {max_sinks {skip {}} {max_span_um 0}} {
    set block [ord::get_db_block]
    set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $skip $inst] < 0} {
        lappend gates $inst
      }
    }
    set before [llength $gates]
    set after 0
    foreach gate $gates {
      set out [[$gate findITerm GCLK] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set sinks {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
          lappend sinks $iterm
        }
      }
      if {![llength $sinks]} {
        continue
      }
      set clusters [bisect $sinks $max_sinks $max_span]
      set index 0
      foreach cluster $clusters {
        set master [master_for [llength $cluster]]
        if {$index == 0} {
          set copy $gate
          $copy swapMaster $master
          set net $out
        } else {
          set copy [odb::dbInst_create $block $master "[$gate getName]_split$index"]
          foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block "[$out getName]_split$index"]
          $net setSigType CLOCK
          [$copy findITerm GCLK] connect $net
          foreach sink $cluster {
            $sink disconnect
            $sink connect $net
          }
        }
        lassign [centre $cluster] x y
        $copy setLocation [expr {int($x - [[$copy getMaster] getWidth] / 2)}] \
          [expr {int($y - [[$copy getMaster] getHeight] / 2)}]
        $copy setPlacementStatus PLACED
        incr index
        incr after
      }
    }
    return [list $before $after]
  }

  # instance of a list nearest to a point, and its distance
  proc nearest {insts x y} {
    set best ""
    set best_distance 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    return [list $best $best_distance]
  }

  # The tree builder can leave a sink without a clock: in the slice of
  # commit 5b21502 it disconnected the CLK pin of one gate copy of two
  # registers and never connected it again (CTS-0179 on its registers).
  # Every standard cell whose CLK pin is left bare goes to the nearest leaf
  # buffer of the tree, and the count is printed.
  proc reconnect_dropped {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      }
    }
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
      if {![llength $leaves]} {
        error "[$inst getName]/CLK has no clock and the tree has no leaf buffer"
      }
      lassign [nearest $leaves {*}[sink_position $pin]] best best_distance
      $pin connect [[$best findITerm Y] getNet]
      puts [format "clock pin reconnected: %s/CLK to %s, %.1f um away" [$inst getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr count
    }
    puts "clock pins reconnected after the tree: $count"
    return $count
  }
}
