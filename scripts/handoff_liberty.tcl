source scripts/handoff_load.tcl

write_timing_model -library_name grodno_$::env(HANDOFF_CORNER) $::env(HANDOFF_LIBERTY)
