# One mode's constraints, as the timer resolves them on the routed level

source [file join [file dirname [info script]] .. common setup.tcl]
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS)} {
  source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) partition.tcl]
}

# The timer writes the clocks, case analysis, delays and exceptions that the
# mode's files set, with every query and procedure resolved to names of the
# final netlist. The port budgets then refer to the register pin that carries
# the mean clock arrival of this layout.
file mkdir [file dirname $::env(MODE_SDC)]
write_sdc -no_timestamp $::env(MODE_SDC)
