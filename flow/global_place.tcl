# Spares first, so that their flops join the chains
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
