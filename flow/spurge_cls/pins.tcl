# ============================================================================
# pins.tcl
# Port pins of the top, grouped by interface
# ============================================================================

# a line for every pin snapped to a track
suppress_message PPL 70

# port bits of each name pattern, in the order given
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# spread pins evenly from one point to another along an edge
proc spread_pins {bits layer edge from to} {
  set count [llength $bits]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set index 0
  foreach bit $bits {
    set position [expr {$from + $index * $step}]
    switch $edge {
      south {
        set location [list $position 0]
        set size {0.024 0.240}
      }
      west {
        set location [list 0 $position]
        set size {0.240 0.024}
      }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The compressor side takes the west half and the memory side the east
# half, each in the order of the strip: the response pins at the west end,
# then the request pins toward the router, then the read-return pins east of
# the middle and the command pins at the east end.
set response    [port_bits {rsp_valid rsp_ready rsp_status* rsp_class* rsp_tag* rsp_data*}]
set request     [port_bits {req_valid req_ready req_opcode* req_class* req_tag* req_addr* req_data*}]
set read_return [port_bits {mret_valid mret_tag* mret_data*}]
set command     [port_bits {mcmd_valid mcmd_ready mcmd_write mcmd_tag* mcmd_addr* mcmd_mask* mcmd_data*}]

set edge_margin 4.0
set half_gap    6.0
set middle      [expr {$die_width / 2}]

set west_bits [expr {[llength $response] + [llength $request]}]
set west_span [expr {$middle - $half_gap - $edge_margin}]
set split     [expr {$edge_margin + $west_span * [llength $response] / $west_bits}]
spread_pins $response M5 south $edge_margin [expr {$split - 1.0}]
spread_pins $request  M5 south [expr {$split + 1.0}] [expr {$middle - $half_gap}]

set east_bits [expr {[llength $read_return] + [llength $command]}]
set east_end  [expr {$die_width - $edge_margin}]
set split     [expr {$middle + $half_gap + ($east_end - $middle - $half_gap) * [llength $read_return] / $east_bits}]
spread_pins $read_return M5 south [expr {$middle + $half_gap}] [expr {$split - 1.0}]
spread_pins $command     M5 south [expr {$split + 1.0}] $east_end

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Control port, resets and scan along the strip's west end, from the south
# corner up.
set control [port_bits {ctl_clk ctl_rst_n ctl_req ctl_ack ctl_write ctl_addr* ctl_wdata* ctl_rdata*}]
set test    [port_bits {rst_n scan_en scan_mode scan_in* scan_out*}]
spread_pins $control M4 west 6.0 40.0
spread_pins $test    M4 west 44.0 112.0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The core clock enters at the north-west corner, where the spine taps it.
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height - 3.0}]] \
  -pin_size {0.240 0.024} -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left without a pin: [lrange $unplaced 0 9]"
}
puts "[llength [$block getBTerms]] pins placed"
