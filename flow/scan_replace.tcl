# SCAN FLOPS
# Flops become scan flops here, ahead of the power grid, because scan_replace crashes on IHP once the grid
# exists. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
