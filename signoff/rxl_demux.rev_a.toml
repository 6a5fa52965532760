# Demux partition, revision A: synthesized, swapped and stitched in its own flow
