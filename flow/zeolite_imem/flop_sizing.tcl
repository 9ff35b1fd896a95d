# Scan flop sizing

# Swap the scan flops that launch failing setup paths to the strongest
# SDFH. The resizer leaves them alone, because SDF* is on the dont-use list
# that keeps scan flops out of synthesis.
proc upsize_launch_flops {} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set inst [sta::sta_to_db_inst [$start instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set strong [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
    if {[$inst swapMaster $strong]} {
      incr swapped
    }
  }
  puts "flop sizing: $swapped scan flops launching failing paths swapped to SDFHx4"
  return $swapped
}
