# expects sdc_file; stops on any message while it is read, such as a name that matches nothing

set sdc_result [with_output_to_variable sdc_messages [list read_sdc $sdc_file]]
if {[string trim "$sdc_result$sdc_messages"] ne ""} {
    puts "$sdc_messages$sdc_result"
    error "$sdc_file: messages while reading the constraints"
}
