# Slice band boundaries

# Keep each slice's band as a block of its own. The four bands register the same command words,
# and flat synthesis would merge them into one set of flops that drives all four slices, across
# the whole die.
setattr -mod -set keep_hierarchy 1 oce_slice_band*
