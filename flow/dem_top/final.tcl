# Final database of the routed top, with its DEF and netlist
# The tile's final step serves unchanged: global connections, the database, the DEF, and the netlist without
# taps, filler and decap.
source [file join [file dirname [info script]] .. dem_tile final.tcl]
