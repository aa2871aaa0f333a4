# Cleavers-CS ECO
source [file join [file dirname [info script]] setup.tcl]

# No change is open against the frozen design yet. An ECO will start from
# 6_final.odb with sign-off's parasitics, make its edits, legalize only the
# new and resized cells, reroute the nets it touched incrementally and write
# 6_1_eco.odb, with its own sign-off configuration and the same limits.
puts "eco: no change is open"
