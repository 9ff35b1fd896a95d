# North band held sparse

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Block part of every site in the band for the global placer alone
set bottom [expr {[$core yMax] - round($::env(NORTH_BAND_HEIGHT) * $dbu)}]
set band [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] [$core yMax]]
$band setMaxDensity $::env(NORTH_BAND_DENSITY)
puts [format "north band: y %.2f to %.2f um at %s%% density" \
  [expr {$bottom / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $::env(NORTH_BAND_DENSITY)]
