# ==========================================================================
# outline.tcl  Engine outline figures that both levels use
# ==========================================================================

# --------------------------------------------------------------------------
# Spine and slice pins
# --------------------------------------------------------------------------
# The spine holds one codebook pair north and one south of the slices' pin
# bands: two 16.72 um SRAMs facing each other across a 22.4 um channel,
# 1.08 um from each slice. The channel takes the pair's two distance units,
# the stream input registers in the south and the AHB-Lite slave in the
# north. The slice's 328 pins take one M4 track each (15.74 um), so the band
# is 16.2 um.
set ::outline(spine_width)      58.0
set ::outline(slice_gap)        10.0
set ::outline(side_gap)         1.08
set ::outline(pin_band)         16.2
set ::outline(codebook_height)  84.0
