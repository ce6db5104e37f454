# not run yet: the partition's clock tree comes with the next pass
# it will take the macros' clock pins off the tree before clock_tree_synthesis
# and hang them on the register tree after it, set clock_tree_built, source the
# constraints again so that the port budgets follow the tree, and repair timing
