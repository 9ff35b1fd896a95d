# Partition supply geometry

# M5 straps, a VSS and a VDD per pitch (um from the core origin)
set ::supply_strap_width 0.12
set ::supply_strap_spacing 0.072
set ::supply_strap_pitch 5.4
set ::supply_strap_offset 0.3

# Bands where the top's via stacks land on the partitions' M5 supply pads,
# as y centres in the top's coordinates (um). Each band is 3.2 um high, so
# the three take 150 of the top's M6 tracks.
set ::supply_band_centres {10.48 58.0 100.0}
set ::supply_band_height 3.2

# Extra bands over u_adu alone. Without them its north 28 um hung from the
# band at 100 and dropped 2.78% (runs/r08). The top reads every band from
# the partitions' pads, and its via stacks land only on pads, so these take
# no M6 tracks over the slices.
set ::supply_band_extra {imem_adu {79.0 124.5}}

# The slices stand on the top's south strip and u_adu hangs from its north
# strip, which fixes each partition's origin in the top
set ::south_strip_top 4.0
set ::north_strip_bottom 128.53
set ::partition_anchor {imem_slice south imem_adu north}
