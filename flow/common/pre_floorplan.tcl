# The floorplan step resizes before any later step bars the platform's cells,
# so the same list is barred here.
set_dont_use $::env(DONT_USE_CELLS)
