# Repair after placement

# The flow's step sets no barred cells of its own
set_dont_use $::env(DONT_USE_CELLS)
