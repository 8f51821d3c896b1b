# Worst slack between core_clk and cfg_clk of one sign-off run

# Take the run folder and the output from the caller
# OFFSET_RUN is a timing/MODE/CORNER folder of a sign-off run and OFFSET_OUT a TSV to write.
set run $::env(OFFSET_RUN)

# Take the libraries, database and parasitics from the run's own script
namespace eval ::so {}
set handle [open $run/sta.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|odb|spef) } $line]} { eval $line }
}
close $handle
foreach name {libs odb spef} {
    if {![info exists ::so::$name]} { error "$run/sta.tcl sets no ::so::$name" }
}

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb

# Read the SPEF with its own hierarchy divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# Read the run's effective SDC in its own units
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/effective.sdc
sta::set_analysis_type_cmd on_chip_variation

# Write the worst path of each direction and side
set out [open $::env(OFFSET_OUT) w]
puts $out "from\tto\tside\tslack_ps\tstartpoint\tendpoint\tpaths"
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach side {max min} {
        set found [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 100000 -sort_by_slack]
        if {![llength $found]} { error "no $side path from $from to $to in $run" }
        set worst [lindex $found 0]
        puts $out [join [list $from $to $side [format %.2f [expr {[$worst slack] * 1e12}]] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]] [llength $found]] \t]
        puts "clock_offset: $from to $to $side [format %.2f [expr {[$worst slack] * 1e12}]] ps over [llength $found] endpoints"
    }
}
close $out
