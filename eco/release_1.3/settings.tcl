# Settings of the release 1.3 change

# Start of the change: the release 1.2 layout, as the release 1.2 stages
# build it
set metal_start $build_dir/eco_final/$design.odb

# Spare cells and their new connections
set metal_map [file dirname [info script]]/spare_map.txt

# Layers of the new wiring
# The change is routed on M2 to M4, and every other net keeps its wires,
# so the masks of M5 and up and of V4 and up stay as released.
set metal_layers M2-M4
