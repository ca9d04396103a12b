source flow/settings.tcl
load_stage_input

# The flow's own name for the typical corner, which the constraints do not take
set ::SIGNOFF_CORNER typical
read_sdc $func_sdc
