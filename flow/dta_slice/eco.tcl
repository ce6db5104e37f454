# not run yet: no change has been asked for as an ECO
# it will read the frozen routed database and apply each ECO by script, so that
# make still rebuilds the frozen design unchanged
