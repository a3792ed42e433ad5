# The flow's floorplan step repairs setup before it bars any cell, and then picks
# the weak xp cells that the platform keeps out everywhere else. Bar them first.
set_dont_use $::env(DONT_USE_CELLS)
