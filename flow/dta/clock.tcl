# not run yet: the H-tree comes with the next pass
# it will place mirrored buffers from the south clock pin up the spine centre on
# M7, across on M6 and out on M7 to the four partition clock pins, off the
# reserved M7 tracks, then build the spine's own branch balanced to the
# partitions' latency from their timing views
