# Partition views from the routed database
# The tree is built, so the constraints propagate the clock and count port budgets from the mean arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] views.tcl]
