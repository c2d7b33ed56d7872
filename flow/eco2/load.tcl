# Metal-only ECO: the spliced DEF as the final stage's start

source [file join [file dirname [info script]] .. common procs.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO2_DEF)
save_stage splice
