# Scan flop swap

# Flops become scan flops here, ahead of the power grid, because scan_replace fails on this
# kit once the grid exists. The chains are stitched after global placement.
scan_replace
