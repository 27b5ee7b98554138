# CELL SELECTION
# The placement repair reads no barred cells of its own, and without this it moved
# 5,757 scan flops to RVT.
set_dont_use $::env(DONT_USE_CELLS)
