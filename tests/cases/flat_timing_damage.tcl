# ============================================================================
# flat_timing_damage.tcl
# A slow net inside a slice, on the worst setup path
# ============================================================================

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set endpoint [get_property $worst endpoint]
set net [get_nets -of_objects $endpoint]
set driver [get_pins -of_objects $net -filter "direction == output"]
set_assigned_delay -net -from $driver -to $endpoint 1500
puts "flat_timing_damage: 1500 ps on [get_full_name $net]"
