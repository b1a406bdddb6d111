foreach name {VIEWS_LEF VIEWS_LIBERTY VIEWS_DEF VIEWS_RC VIEWS_RULES VIEWS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}

# ROUTED LAYOUT
foreach lef $::env(VIEWS_LEF) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# VIA RESISTANCE
# The platform's RC file gives each cut layer its resistance, in the units of
# the first Liberty file.
read_liberty [lindex $::env(VIEWS_LIBERTY) 0]
source $::env(VIEWS_RC)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_OUT)
