# DESIGN
foreach library $::env(SLOW_LIBERTY) {
    read_liberty $library
}
read_db $::env(PLACED_DB)
foreach sdc $::env(PLACED_SDC) {
    read_sdc $sdc
}
source $::env(PLACED_RC)
estimate_parasitics -placement

# ENDPOINTS NEAR FAILING
# One path per endpoint with setup slack under the margin, worst first. The
# logic depth counts the cells that the path passes through after its
# startpoint, buffers and inverters included.
set margin $::env(PLACED_MARGIN_PS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set channel [open $::env(PLACED_PATHS) w]
puts $channel "endpoint\tslack_ps\tdepth\tstartpoint"
foreach end $ends {
    set depth 0
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $channel [format "%s\t%.2f\t%d\t%s" $endpoint [get_property $end slack] $depth $startpoint]
}
close $channel
puts "placed paths: [llength $ends] endpoints with setup slack under $margin ps"
report_worst_slack -max -digits 2
report_tns -digits 2
