# Slice pin placement

source [file join [file dirname [info script]] ../common/pin_tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Inputs and status spread over the north edge
set west_pins [concat [bus_bits bc_valid] [bus_bits bc_iaddr] [lrange [bus_bits bc_field] 0 127]]
set east_pins [concat [lrange [bus_bits bc_field] 128 end] \
  [bus_bits iw_valid] [bus_bits iw_cmd] [bus_bits iw_bank] [bus_bits iw_word] \
  [bus_bits iw_lane] [bus_bits iw_addr] [bus_bits iw_wdata] [bus_bits st_clear] \
  [bus_bits iw_done] [bus_bits st_flags] [bus_bits st_perr] \
  [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_in] [bus_bits scan_out]]
set north_pins [concat $west_pins rst_n $east_pins]
set north_tracks [tracks_around north [expr {$width / 2}] [llength $west_pins] \
  [llength $north_pins] 9 0 $width]
place_edge_pins north $north_pins $north_tracks
puts "pins: [llength $north_pins] on the north edge from [lindex $north_tracks 0] to [lindex $north_tracks end] um"

# ALU controls along the south edge, ALU 0 at the west. Each bank group's
# ALUs share the span under that group, so that its results stay in it.
source [file join [file dirname [info script]] geometry.tcl]
set alu_bits [bus_bits alu_ctl]
set alus [expr {[llength $alu_bits] / 32}]
for {set alu 0} {$alu < $alus} {incr alu} {
  set bank [expr {$alu / 16}]
  set group_alus [expr {min(16, $alus - 16 * $bank)}]
  lassign [group_span $bank $width] group_low group_high
  set span [expr {($group_high - $group_low) / $group_alus}]
  set lo [expr {$group_low + ($alu - 16 * $bank) * $span}]
  set tracks [tracks_around south [expr {$lo + $span / 2}] 16 32 2 $lo [expr {$lo + $span}]]
  place_edge_pins south [lrange $alu_bits [expr {32 * $alu}] [expr {32 * $alu + 31}]] $tracks
}
puts "pins: $alus ALUs of 32 bits on the south edge, grouped under their bank groups"

# Clock on the south edge between the middle group's two halves. The tree
# then starts in the band, where every branch finds rows; from the north
# edge its first branches ran over the macros, where none could be placed.
lassign [group_span 1 $width] group_low group_high
set middle [expr {($group_low + $group_high) / 2}]
set clock_tracks [edge_tracks south [expr {$middle - 0.3}] [expr {$middle + 0.3}]]
place_edge_pins south clk [list [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]]]
puts "pins: clk on the south edge at [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]] um"

# Every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
