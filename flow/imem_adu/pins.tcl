# Action-data unit pin placement

source [file join [file dirname [info script]] ../common/pin_tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Table results, clock and test on the north edge, clock in the centre
set west_pins [concat [bus_bits tr_valid] [bus_bits tr_hit] [bus_bits tr_table] \
  [bus_bits tr_iaddr] [lrange [bus_bits tr_adata] 0 287]]
set east_pins [concat [lrange [bus_bits tr_adata] 288 end] [bus_bits tr_offset] \
  [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_in] [bus_bits scan_out]]
set north_pins [concat $west_pins clk rst_n $east_pins]
set north_tracks [tracks_around north [expr {$width / 2}] [llength $west_pins] \
  [llength $north_pins] 2 0 $width]
place_edge_pins north $north_pins $north_tracks
puts "pins: [llength $north_pins] on the north edge from [lindex $north_tracks 0] to [lindex $north_tracks end] um"

# Broadcast copies leave west and east over the unit's whole height, in
# the same bit order on both edges, so that the top's wires to the slices'
# north pins spread over many M6 tracks
foreach {edge prefix} {west bcw east bce} {
  set pins [concat [bus_bits ${prefix}_valid] [bus_bits ${prefix}_iaddr] [bus_bits ${prefix}_field]]
  set step [expr {int(($height - 4.0) / 0.048 / [llength $pins])}]
  set tracks [lreverse [tracks_around $edge [expr {$height / 2}] [expr {[llength $pins] / 2}] \
    [llength $pins] $step 0 $height]]
  place_edge_pins $edge $pins $tracks
  puts "pins: [llength $pins] on the $edge edge from [lindex $tracks end] to [lindex $tracks 0] um, every ${step}th track"
}

# Default table and error reports to the top's register block below
set south_pins [concat [bus_bits dt_we] [bus_bits dt_index] [bus_bits dt_wdata] \
  [bus_bits dt_rdata] [bus_bits ecc_corr] [bus_bits ecc_uncorr]]
set south_tracks [tracks_around south [expr {$width / 2}] [expr {[llength $south_pins] / 2}] \
  [llength $south_pins] 3 0 $width]
place_edge_pins south $south_pins $south_tracks
puts "pins: [llength $south_pins] on the south edge"

# Every port must now be placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
