# Register copies kept through synthesis

# The RTL copies some registers on purpose, one for each tile or group of loads, under names ending in
# _copy[n].held. The copies are identical flops, which synthesis would merge back into one.
setattr -set keep 1 {*/c:*_copy*.held}
