# The regions held the transport registers and the reset copies through global placement, and they still hold
# them while the cells are legalized: legalized without them, a register of a full window was moved beside it,
# under the channel's soft blockage. Repair puts each new buffer into the region of the cell that drives it,
# where legalization would pull the buffers of a long wire back to the register, so the regions are taken out
# before repair.
set block [ord::get_db_block]

# Global placement leaves some cells over the slices, which legalization then moves by up to 50 um. Repair
# works on the legal places, so that it buffers the wires that the placement will keep.
detailed_placement

foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
