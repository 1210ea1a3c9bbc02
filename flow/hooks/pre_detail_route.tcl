# FILL
# Fill cells go in ahead of detailed routing, so that the router sees them.
# The list holds no decap cells, whose Metal1 breaks the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
