# Endpoint slack and worst-path nets of one sign-off run

# Take the run and the side from the caller
# SLACK_RUN is a timing/MODE/CORNER folder, SLACK_SIDE max or min, and SLACK_SPARES an optional
# file of instance names whose worst paths are written as well.
set run $::env(SLACK_RUN)
set side $::env(SLACK_SIDE)
set spares_file [expr {[info exists ::env(SLACK_SPARES)] ? $::env(SLACK_SPARES) : ""}]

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

# The run's effective.sdc is what its timer held after the SDC and its helper had run, with every
# port delay already referred to its pin. It is written in ns, and the ASAP7 libraries count in ps,
# so the units are set before it is read.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/effective.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc name {object} { expr {$object in {NULL {}} ? "" : [get_full_name $object]} }
proc net_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    name [$pin net]
}
proc emit {args} { puts $::out [join $args \t] }

# Record each clock path once, by the pin where it ends
proc clock_path {pins} {
    if {![llength $pins]} { return "" }
    set key [name [lindex $pins 0]]
    if {![info exists ::clock_seen($key)]} {
        set ::clock_seen($key) 1
        set nets [lsort -unique [lmap pin $pins { net_name $pin }]]
        set cells [lsort -unique [lmap pin $pins { if {[$pin is_top_level_port]} continue; name [$pin instance] }]]
        emit clock $key [join $nets " "] [join $cells " "]
    }
    return $key
}

set out [open $::env(SLACK_OUT) w]
emit run $run $side

# Write the worst path of every endpoint
# Path pins run from the endpoint back to the clock source, so the launch clock path is
# the part from the startpoint on.
set count 0
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pins [[$end path] pins]
    set start [get_property $end startpoint]
    set at [lsearch -exact $pins $start]
    if {$at < 0} { set at [expr {[llength $pins] - 1}] }
    set data [lrange $pins 0 $at]
    set launch [clock_path [lrange $pins $at+1 end]]
    set capture ""
    set target [$end target_clk_path]
    if {$target ne "NULL"} { set capture [clock_path [$target pins]] }
    set nets [lsort -unique [lmap pin $data { net_name $pin }]]
    set cells [lsort -unique [lmap pin $data { if {[$pin is_top_level_port]} continue; name [$pin instance] }]]
    emit path [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] [name [$end pin]] [name $start] \
        $launch $capture [join $nets " "] [join $cells " "]
    incr count
}
puts "endpoint_slack: $count $side paths in $run"

# Write the worst paths through the spares, setup and hold
if {$spares_file ne ""} {
    set handle [open $spares_file]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    set cells {}
    foreach instance $names {
        set found [get_cells -quiet $instance]
        if {![llength $found]} { error "no instance $instance in $::so::odb" }
        lappend cells {*}$found
    }
    set through [get_pins -of_objects $cells]
    foreach spare_side {max min} {
        set found [find_timing_paths -through $through -path_delay $spare_side -group_path_count 10 -sort_by_slack]
        foreach end [lrange $found 0 9] {
            set on [lsort -unique [lmap pin [[$end path] pins] {
                if {[$pin is_top_level_port]} continue
                set instance [name [$pin instance]]
                if {$instance ni $names} continue
                set instance
            }]]
            emit spare_path $spare_side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
                [name [get_property $end startpoint]] [name [$end pin]] [join $on " "]
        }
    }
}

emit end
close $out
