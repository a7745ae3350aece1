# The regions held the transport registers and the reset copies through global placement. Repair puts each
# new buffer into the region of the cell that drives it, where legalization would pull the buffers of a long
# wire back to the register, so the regions are taken out first.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Global placement leaves some cells over the slices, which legalization then moves by up to 50 um. Repair
# works on the legal places, so that it buffers the wires that the placement will keep.
detailed_placement
