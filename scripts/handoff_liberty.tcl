source scripts/handoff_load.tcl

# the timer's own model; scripts/liberty_report_arcs.py adds the report port's arcs to it
write_timing_model -library_name grodno_$::env(HANDOFF_CORNER) $::env(HANDOFF_TIMER_MODEL)
source scripts/handoff_report_arcs.tcl
