# =============================================================================
# eco_paths.tcl: worst paths into the registers an ECO added or changed
# =============================================================================

source [file join [file dirname [info script]] .. .. eco eco1 eco_common.tcl]

read_clocked_stage $::env(ECO_STAGE)
extract_parasitics -ext_model_file $rcx_rules -for_timing

# Data pins of the new registers and of the start registers whose inputs
# the ECO rebuilt, from the cone comparison's report
set pins {}
set handle [open $::env(ECO_REPORT)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(new|sink)\s+(\S+?)(/(\S+))?(\s|$)} $line -> kind name - pin]} {
        if {$kind eq "new"} {
            set pin D
        }
        set found [get_pins -quiet "[db_name $name]/$pin"]
        if {[llength $found]} {
            lappend pins {*}$found
        }
    }
}
close $handle
puts "# [llength $pins] data pins of new or rebuilt registers"

puts "# setup at SS"
report_checks -path_delay max -to $pins -corner slow -group_path_count 3 -format end
report_checks -path_delay max -to $pins -corner slow -format full_clock -fields {fanout cap}
puts "# hold at FF"
report_checks -path_delay min -to $pins -corner fast -group_path_count 3 -format end
