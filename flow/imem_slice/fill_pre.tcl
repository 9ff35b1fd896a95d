# Before the slice's filler cells

# Remove the placement blockages that keep the strips beside the read-pin
# fields free of cells (flow/imem_slice/read_fields.tcl). The filler
# placement leaves a blocked site empty, and the empty strips at both ends
# of every row in group 2's channel, which is too narrow for a tap between
# its end caps, cut each row's n-well off from both of its taps: sign-off's
# LVS found 47 n-wells that reach no tap on runs/r32's route. Fill cells
# in the strips join the wells again; they carry no metal above M1.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "fill: $removed placement blockages removed"

# Add the late supply band's pads
source [file join [file dirname [info script]] ../common/supply.tcl]
source [file join [file dirname [info script]] ../common/supply_late.tcl]
puts "fill: [add_late_supply_pads $block $::env(DESIGN_NAME)] late supply pads added"
