# clock tree
# Half of the paths with slack give it up for smaller and slower cells after the tree is built. Hold is
# repaired after global and detailed route, as for the grade.
set recover_power 50
